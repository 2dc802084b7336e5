# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![noc_slice layout, r17: macros grey, cells by unit (ports blue, reorder green, switch orange, egress magenta, hold buffers red), routing left out](doc/noc_slice_layout.png)

## Status

Two revisions are built in one outline. The base revision is the RTL of commit a39952f (RTL freeze). The final
revision adds a token-bucket bandwidth regulator for each port and direction (doc/spec.rst, "Final revision"), as
the patch eco/regulator.patch, and is built by the same stage scripts in its own build folder.

The base's latest layout is run r17 (runs/r17, flow of commit 5c279e8, restarted from r16's tree). Timing is now
repaired on the global route before the detailed router (setup margin 5 ps, hold 12 ps, derived from r16's global
route against its routed extraction), the router routed the repaired netlist to no violation in seven passes (164
minutes, peak 47.8 GB with the swap file of flow/route_memory.sh), and after routing only 156 threshold flavours were
swapped, with no cell inserted and every wire kept. The flow's timing then meets setup and hold at SS, TT and FF in
both modes (func: setup +10.1 ps at SS, hold +2.9 ps at FF; shift: +95.6 ps and +6.8 ps). r17's whole sign-off run
had not ended when these figures were committed: lock, design, bench, size, structure, coverage, equiv, mutants,
gatesim, crossings, rtl, placement, lvs, power, drc, grid, parasitics, macros and corners pass; slack passes every
setup and hold item at every corner and mode (its one failing item asks to remove the now stale pending hold row);
electrical fails on slew at SS (6 pins, worst 351.7 ps against 320 ps); routing, clocks and ir had not ended. So
the base is not signed off. Rows of the table that name r12 or r13 are older runs' figures.

The final revision passes lock, design, bench, coverage and mutants on its RTL, and is placed at 44.0% in the base's
outline with the base's pins and macros (runs/f01). It has not been routed.

The outline is frozen at a 243.0 x 267.3 um core (1.1 tall to 1 wide) in a die of 245.7 x 270.0 um, 66,339 um2,
within the locked goal of 66,340 um2. Later RTL changes to the base need a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2034 (1948 to 2043 over seeds 1 to 12, runs/v02) | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 4001 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% (final revision 99.8% and 99.8%) | signoff coverage, runs/v06 and runs/f01 |
| mutants caught, all and control | 85% and 70% | base 100% and 90% on the default and the second draw (runs/v06); final revision 100% and 90% on the default draw (runs/f01) | signoff mutants |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 133,226 (final revision 135,401) | synthesis, r12 and f01 |
| starting utilization | 44% for the base; at most 48% for the final revision | 43.4% (r12); final revision 44.0% | project's cell check on the placed database |
| final utilization | at most 48% | 47.3% | sign-off, r12 (r13 adds no cell) |
| die area | at most 66,340 um2 | 66,339 um2 | sign-off, r12 |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -4.0 ps (r12); final revision -7.9 ps | placement |
| setup at SS, routed | 0 | met in r17's sign-off run (slack check, every corner and mode); flow timing +10.1 ps after 156 flavour swaps (r17); earlier: +10.3 ps after r16's 1,481 flavour swaps, with the slow corner alone (r15 +11.4 ps, r13 +11.2 ps); -3.1 ps on 3 endpoints in r12's sign-off run, from m0_rvalid into egress 0's clock gate enables | flow/eco_setup.tcl and eco_slack.tcl, r16; r12 sign-off run |
| hold at SS, TT and FF, routed | 0 | met in r17's sign-off run (slack check); flow timing at FF +2.9 ps in func and +6.8 ps in shift (r17); earlier: -16.9 ps at FF in func on 89 endpoints and +5.1 ps in shift (r16; r15 -7.9 and +1.9 ps); r13: -8.4 ps at FF in func on 31 endpoints, met at SS (+17.8 ps) and TT (+4.3 ps), and in shift at SS and FF (+27.9 and +4.3 ps) | flow/eco_slack.tcl and eco_report.tcl, r16; flow/eco_report.tcl, r13 |
| recovery and removal | 0 | met | r12 sign-off run (func); r11 whole run (shift) |
| slew, capacitance and port buffers | Liberty's and the SDC's limits; a buffer at every switching port | not met in r17: slew at SS over the limit on 6 pins (351.7 ps against 320 ps); met in r12 | r17 and r12 sign-off runs |
| port registers around the mean clock arrival | within 47.2 ps at every corner | 43.0 ps at SS on the routed tree | make clock-groups, runs/r12_clock_groups |
| clock pin slew at TT | at most 60 ps | 59.5 ps | r12 sign-off run |
| SRAM clock pins against their partner registers | balanced, or early where the timing needs it | 24 to 109 ps early at SS; balancing them opens hold misses into 10 of the 14 SRAMs at FF (to -32 ps) | make clock-groups, runs/r12_clock_groups |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only) | project's cell check, r12 |
| static IR drop per rail | at most 3% | 2.15% at 141 mW | r12 sign-off run |
| router violations | 0 | 0 after seven passes (r17, 164 min; r16 0 after five) | route stage, r17 |
| DRC and LVS | clean | clean | r12 sign-off run |
| final netlist against the RTL | equal | equal, with 80 of 123,672 compare points on random cycles | r12 sign-off run |
| scan flush and four-state reset test | pass | all 17 chains flushed; no control output unknown after reset | make scan-sim, reset-sim on r12's final netlist |
| regulator: demoted, aged and restored grants at the pins | 16, 8 and 8 | 16, 8 and 8 | final revision's bench, runs/f01 |
| regulator: sub-requests over a window | within one of the specification's count | within one at every setting (48 windows) | final revision's bench with the bucket probes, RTL only (runs/f01) |

Closed on the base: the function, the bench goals on the sign-off seed, coverage and mutants, the early sign-off
checks, the floorplan targets, the setup bar at placement, utilization and the SLVT share, and, in r12's sign-off
run, routing, DRC, LVS, the final netlist against the RTL, slew and capacitance, the clock tree and IR drop. In r12's
run lock, design, bench, size, structure, coverage, equiv, crossings, gatesim, mutants, placement, grid, macros,
parasitics, corners, clocks, ir, routing, drc, lvs, rtl and electrical found nothing failing outside the rows then
pending. Setup at SS is met in r13's own timing.

Open, each with its row in `signoff/pending` where the sign-off command judges it:

- Slew at SS (r17's sign-off run, electrical): 6 pins over 320 ps, worst 351.7 ps. The global route stage repairs
  timing but not slew; a repair_design pass there is the next fix. Hold at FF, open since r11, is met in r17's
  sign-off slack check, and its pending row is replaced by this one.
- r17's sign-off run had not ended (routing, clocks, ir) at this commit, and the project's clock check fails at TT
  on the tree's placement estimate (clock pin slew 71.6 ps against 60 ps; r12's routed tree read 59.5 ps).
- Repeatable rebuilds: synthesis gave a different netlist in every run, differing only in the numbering of its
  mapped nets; flow/canonical_nets.py (commit 3bddc7a) fixes the numbering, and floorplan, power grid, tree and
  global route stage then repeat exactly. Whether global placement repeats on the fixed netlist is not yet shown,
  and r17's database came from r16's netlist, before that fix.
- The tree builder's level balancing (-balance_levels) is obsolete in this OpenROAD and builds the same tree; no
  other balancing was tried (runs/r17).
- The wall time of `make signoff` from a clean checkout was not measured; it is expected to exceed the 5-hour aim,
  mostly in detailed routing (164 minutes).
- r13's timing sessions read the SDC before the parasitics, so their port budgets referred to a clock pin chosen
  without wires; its figures in the table were not read again. r15 found the same order giving -7.8 ps where the
  session with parasitics first gives +11.4 ps (runs/r15).
- scan_en and test_mode have no buffer trees of their own. On r12 placement repair put scan_en's 41,086 loads behind
  767 buffers and inverters, at most 41 deep. In shift mode with scan_en free, its worst setup slack is 1,357 ps at
  SS and its worst hold slack 15.7 ps at FF (runs/r13). A tree of its own changes placement and every later stage.
- The final revision is placed but not routed, and so has no sign-off run, views or layout checks (runs/f01).
- The route stage needs about 48 GB. `flow/route_memory.sh` adds a swap file under /var/cache before routing where
  memory and swap fall short of 60 GB. The router's peak did not move with its thread count (41.7 to 47.8 GB on 8 to
  14 threads in r07 to r12; 47.8 GB on 12 threads in r15 and r16), and this OpenROAD gives no command to set its batch
  size; the worker size was not tried.
- The synthesized design has 133,226 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- On the default draw two base mutants survive, each with its reason in runs/v01, and runs/v04 traces them again.
  Each changes a value only under stimulus that the interface rules exclude (a fifth R beat for one ID, PWDATA that
  changes within an APB access), so neither has a test. The second draw's survivors are given in runs/v03.
- The read figure depends on the bench's random seed, and seed 12 gives 1948, below the goal of 1950 (runs/v02).
  Only the default seed is a sign-off run. runs/v07 traces it to the bench's 1,000-cycle window: the east channels
  carry 1,983 to 1,996 beats in it on every seed, and the beats held inside the slice rise or fall by up to 52
  across it. Over 6,000 cycles every seed reads 1,985 or more. No RTL change is indicated; the bench's window and
  the specification's wording of it (window length, controller latency) are not yet changed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on the RTL, and beside them
synthesizes and places the block in `build/ci/noc_slice`. It then runs the sign-off command's early checks on the
placed database and holds the placement to the floorplan targets with `scripts/check_floorplan.tcl`, which is also
seen to fail on a damaged copy (`tests/cases/floorplan_damage.tcl`).

CI's placement differs from the flow's in global placement alone. `flow/global_place_ci.tcl` leaves out the
timing-driven passes and runs on 15 threads, while the flow's `flow/global_place.tcl` keeps them on 8 threads.
Scan insertion, repair and the port buffers come from `flow/place.tcl` in both. The timing-driven passes run
mostly on one thread, and on 4 threads they took global placement from 58 s to 1,114 s. Neither the early checks
nor the floorplan check judges slack, and both gave the same verdict on CI's placement as on r12's. CI's placement
leaves more work to placement repair, so its timing and utilization are not the flow's. From one synthesis of this
revision on 4 threads, CI's placement came to -6.9 ps WNS at SS and 44.3%, and the flow's to -3.1 ps and 43.4%. It
is written to a build folder of its own for that reason, so that `make cts` and the stages after it, which read
`build/noc_slice`, cannot start from it.

The RTL checks run with 14 jobs beside synthesis, which takes one thread. `make ci` through `.ci/run` on a clean
clone of commit 3bddc7a with an empty HOME passed in 1,015 s (17 minutes) beside r17's sign-off run; commit 15a12fa with an empty HOME passed in 1,273 s (21 minutes), beside r16's synthesis and global
placement on 8 threads; commit 5886947 passed in 1,200 s beside the ECO's router on 12 threads;
an earlier revision passed in 940 s (16 minutes) on 15 threads, with other builds sharing the machine. The RTL checks took 301 s
beside synthesis, the floorplan and the power grid (398 s), and then global placement took 146 s, placement 190 s
and the early checks 205 s.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `finish` | the flow stages; each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes. `ROUTE_PASSES=N` stops the router after N passes, `ROUTE_THREADS` sets its threads, `ROUTE_DEADLINE` (seconds since 1970) starts no pass that would end after it, `ROUTE_STEPS` picks passes of the router's schedule by index (default r12's `0 1 3 4 5 6 7 8 9` on 12 threads, `all` for the router's own schedule), `ECO_HOLD=1` adds the cell-inserting hold repair kept for late functional changes (by default the ECO only swaps flavours for setup and keeps every wire; timing is repaired on the global route), and `FINISH_FROM=route` finishes the routed database without the ECO. The route stage first runs `flow/route_memory.sh` |
| `make` | the hand-off views of the routed block in `build/noc_slice/views` (LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode, and the pin order file noc_slice_pins.txt with each pin's edge, position and layer), then the final revision's |
| `make final-TARGET` | any target above for the final revision (final-place, final-finish, final-views, ...), in `build/noc_slice_final`, after `make final-source` applies `eco/regulator.patch` to copies of `rtl/` and `tb/`; `make final-bench` and `final-verify` run its RTL checks, and `make signoff-final` its whole sign-off |
| `make check-revisions` | the two revisions' macros (name, master, location, orientation) and pin shapes, outline and core, compared on the final databases (floorplans with `REVISION_DB_BASE` and `REVISION_DB_FINAL`); `check-revisions-bad` shows it failing on a moved SRAM |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks below with their bad inputs, and the full sign-off run |
| `make check-clock`, `check-cells` | the project's clock tree check (slew, port registers against the mean arrival, at SS, TT and FF) and cell check (utilization, SLVT share); each `-bad` target shows it failing on a damaged copy |
| `make clock-groups` | clock arrivals and skew of the final design by group (port registers, SRAM clock pins, other registers, for each clock), each SRAM against the registers it exchanges data with, and the worst setup and hold slack into and out of each SRAM, at SS, TT and FF; `GROUPS_SPEF_DIR` names a folder of sign-off SPEF files (SS.spef, TT.spef, FF.spef), else the final database is extracted; `clock-groups-bad` shows it failing on a copy with an unclocked SRAM |
| `make scan-sim`, `reset-sim` | the scan flush of all 17 chains of the final netlist (Verilator) and the four-state reset test (Icarus); each `-bad` target shows it failing on a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture`, `final_picture`, `layout_picture` | pictures of the placed or the finished design; `layout_picture` draws the README's (macros and cells by unit, no routing; needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it is installed. `make model` also needs Debian's
rumur. The route stage runs OpenROAD on Debian's jemalloc (libjemalloc2) where it is installed, and needs about 48
GB of memory for this block. On a machine with less memory and swap than 60 GB together, `flow/route_memory.sh`
makes a swap file under /var/cache/saharsa-noc-swap before routing, which needs root and the free disk; without
them the stage stops with the reason.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `eco/` | the final revision's RTL and bench changes, one patch against `rtl/` and `tb/` |
| `tb/` | the testbench, its reference model, and the SRAM simulation model |
| `tb/gate/` | the gate-level scan flush and reset tests, and the script that writes cell models from the kit's Liberty |
| `model/` | Murphi models of the message protocol and of the reorder unit's slot pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | the Tcl flow: common procedures, block settings, and one script for each stage from synthesis to the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own floorplan, clock and cell checks, and the bad inputs of every check |
