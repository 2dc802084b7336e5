# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![noc_slice layout, r18: macros grey, cells by unit (ports blue, reorder green, switch orange, egress magenta, hold buffers red), routing left out](doc/noc_slice_layout.png)

## Status

Two revisions are built in one outline. The base revision is the RTL of commit 1f8ef12. The final revision adds a
token-bucket bandwidth regulator for each port and direction (doc/spec.rst, "Final revision") as the patch
eco/regulator.patch, and is built by the same stage scripts in its own build folder.

Neither revision is signed off. The base's whole sign-off run ended SIGNOFF OPEN, and the final revision's SIGNOFF
FAIL. Both revisions miss clock pin slew at TT on leaf nets whose buffer stands across an SRAM from its registers.
The final revision also misses the port registers' spread at SS, and its run was made without `--record`.

- The base's layout is r18c (runs/r18, r18c and r18d): routed to no violation, with setup and slew repaired by
  flavour swaps on the routed database. Its second whole sign-off run (r18d) passed 27 checks, among them
  slack at every corner and mode, DRC, LVS, routing, IR drop, equivalence and the gate-level runs. clocks failed on
  its pending item alone: 106.45 ps against 60 ps on the 15 registers of egress 1's data_low.write_data leaf.
- The final revision's layout is f04 (runs/f03 and f04): f03's routed database, with setup met at SS by flavour
  swaps and hold at FF by 8 flavour swaps in the clock tree. Its whole sign-off run passed 28 checks, among them
  slack at every corner and mode (setup +10.3 ps at SS, hold +3.3 ps at FF), DRC, LVS, routing, IR drop,
  equivalence, the gate-level runs and the frozen outline and pins. It failed two checks:
  - clocks: clock pin slew at TT, 73.2 ps on 21 registers of two leaf nets (row 1's reorder high_bank.write_data,
    egress 1's header_input.out_data), a row of `signoff/pending` before the check ended; and the port registers'
    spread at SS, 51.5 ps from their mean against 47.15 ps on 23 of 3,749 port registers, which no row listed. Both
    now stand in `signoff/pending`.
  - record: `runs/signoff.csv` has no row for the final revision, because its run was made without `--record`;
    this too stands in `signoff/pending`.

The figures below come from the runs that each row names: the RTL checks at commit 90e9209, the base's layout r18c
on the stage scripts of commit 32e8716, and f04 on those of commit bf43060. The clock swap step that bf43060 adds to
the eco stage swaps nothing on r18c (runs/f04), so r18c's databases stand for bf43060 too. The outline is frozen at
a 243.0 x 267.3 um core (1.1 tall to 1 wide) in a die of 245.7 x 270.0 um, 66,339 um2, within the locked goal of
66,340 um2. Later RTL changes to the base need a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950, round trip under 128 cycles | 1979 (1979 to 2000 over seeds 1 to 12), controller read latency 90 to 111 cycles, longest round trip 127 cycles, mean over 6,000 cycles | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1999 on every seed from 1 to 12, mean over 6,000 cycles | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 3991 (3982 to 3991 over seeds 1 to 12), mean over 6,000 cycles | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 100% and 100% (final revision 100% and 100%) | signoff coverage, make verify and final-verify at commit 90e9209 |
| mutants caught, all and control | 85% and 70% | base 100% and 90% on the default draw (r18c sign-off run; make verify at commit 90e9209); final revision 100% and 90% on the default draw at commit 90e9209 | signoff mutants |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 133,192 (final revision 135,272) | synthesis, r18 and CI's synthesis of the final revision at commit 90e9209 |
| starting utilization | 44% for the base; at most 48% for the final revision | 43.5% (r18); final revision 43.9% (f02) | project's cell check on the placed database |
| final utilization | at most 48% | 47.6% (r18c); final revision 47.9% (f04) | sign-off placement check and project's cell check, r18c and f04 |
| die area | at most 66,340 um2 | 66,339 um2 in both revisions | sign-off, r18d and f04 |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -4.2 ps on 3 endpoints (r18); final revision -7.5 ps on 12 endpoints (f02) | placement |
| reset's fall at the 30 gated pins and apb_pready | within one period of the pin's clock (943 ps, 10 ns) | 780.8 ps at SS at s2_awready (r18c routed, func, flow extraction; 547.9 ps at TT, 415.8 ps at FF; shift 756.5 ps at SS); 285.7 ps over 943 ps less the output delay at m1_rready; final revision 827.9 ps at SS at s3_rvalid (f04 routed, func; 592.8 ps at TT, 456.6 ps at FF; shift 822.2 ps at SS at m0_awvalid; 294.6 ps over the stricter reading at m0_awvalid) | make signoff-reset-paths, r18c; final-signoff-reset-paths, f04 |
| setup at SS, routed | 0 | met at SS, TT and FF in both modes in r18c's and r18d's sign-off runs (+10.3 ps at SS in func, from g_row[2].u_port.ar_input into its eligible register); final revision met in f04's (+10.3 ps at SS in func, into g_row[1].u_reorder.rd_alloc_slot[1]) | sign-off slack check, r18d and f04 |
| hold at SS, TT and FF, routed | 0 | met in r18d's sign-off run (+3.5 ps at FF in both modes, +15.7 ps at TT, +24.6 ps at SS); final revision met in f04's (+3.3 ps at FF, +13.3 ps at TT, +21.4 ps at SS) after 8 flavour swaps in the clock tree | sign-off slack check, r18d and f04 |
| recovery and removal | 0 | met at every corner and mode (removal +22.2 ps at FF in shift, apb_rst_n into u_apb_reset); final revision met (removal +18.8 ps at FF in shift, the same path) | sign-off slack check, r18c and f04 |
| slew, capacitance and port buffers | Liberty's and the SDC's limits; a buffer at every switching port | met: worst slew 294.8 ps at SS against 320 ps, after 6 slew swaps on the routed database; final revision 276.8 ps at SS, after 2 | sign-off electrical check, r18d and f04 |
| port registers around the mean clock arrival | within 5% of the period (47.15 ps) at every corner | 44.2 ps at most; final revision not met: 51.5 ps at SS on 23 of 3,749 port registers (g_row[0].u_port.w_skid.held_data[132] earliest), 40.3 ps at TT, 34.2 ps at FF. The project's clock check on the flow's extraction reads 41.6 and 41.3 ps at SS, and so misses the final revision's item | sign-off clocks check, r18d and f04; make check-clock on final.odb with final.spef |
| clock pin slew at TT | at most 60 ps | not met: 106.45 ps on the 15 registers of one leaf net (egress 1's data_low.write_data registers); final revision not met: 73.2 ps on 21 registers of two leaf nets; every other clock pin within the limit | sign-off clocks check, r18d and f04 |
| SRAM clock pins against their partner registers | balanced, or early where the timing needs it | 19.6 to 131.7 ps early at SS; balancing them opens hold misses into 11 of the 14 SRAMs at FF (to -26.0 ps) | make clock-groups on the sign-off extraction, r18c |
| SLVT share | at most 28% | 0% in both revisions (the flow maps to RVT and LVT only) | project's cell check, r18c and f04 |
| static IR drop per rail | at most 3% | 2.16% on VDD and 2.13% on VSS, at 143.8 mW; final revision 2.16% and 2.14%, at 144.5 mW | sign-off ir and power checks, r18d and f04 |
| router violations | 0 | 0 after five passes (r18, 152 min); final revision 0 after seven (f03, 190 min) | route stage |
| DRC and LVS | clean | clean (258 rules; no short, no open of 153,650 nets); final revision clean (no short, no open of 154,934 nets) | sign-off drc and lvs checks, r18d and f04 |
| final netlist against the RTL | equal | equal: 1,146 outputs, 40,145 registers and 2,044 macro inputs of the final netlist proved against the synthesized netlist (scan_en and test_mode at 0), whose registers the rtl check pairs with the RTL; final revision equal (40,553 registers) | sign-off equiv and rtl checks, r18d and f04 |
| scan flush and four-state reset test | pass | all 17 chains flushed; no control output unknown after reset; the same on the final revision | make scan-sim, reset-sim on r18c's final netlist; final-scan-sim, final-reset-sim on f04's |
| regulator: demoted, aged and restored grants at the pins | 16, 8 and 8 | 16, 8 and 8 | final revision's bench at commit 90e9209 (make final-verify) |
| regulator: sub-requests over a window | within one of the specification's count | within one at every setting (48 windows) | final revision's bench with the bucket probes, RTL only (runs/f01; passes in make final-verify at commit 90e9209) |

Closed: the function, the bench goals on seeds 1 to 12, coverage and mutants, the early sign-off checks (the final
revision's on its netlist), the floorplan and scan targets, the setup bar at placement, utilization, and the reset's
fall at the gated pins within one period. On the base's layout r18c (sign-off run r18d) and the final revision's
layout f04, each in its own sign-off run: routing, DRC, LVS, the final netlist against the RTL, the gate-level runs,
setup, hold, recovery and removal at every corner and mode, slew and capacitance, and IR drop. For the final
revision also the comparison of its macros, pins, outline and core with the base's (make check-revisions).

Open, each with its row in `signoff/pending` where the sign-off command judges it:

- Clock pin slew at TT on the base (r18d's sign-off run, clocks): 106.45 ps against 60 ps on the 15 registers of
  egress 1's data_low.write_data leaf. The leaf's buffer stands at (121, 99) um, west of egress 1's data_high SRAM,
  and its registers at x 151 to 157 um in the channel between data_high and data_low, so the leaf net crosses the
  SRAM; the buffer's own pin reads 11.8 ps. The same leaf gives the base its worst hold, +3.5 ps at FF into
  data_low.write_data[36].
- Clock pin slew at TT on the final revision (f04's sign-off run, clocks): 73.2 ps on 21 registers of two leaf nets. Row 1's
  reorder high_bank.write_data leaf (13 registers at x 89 to 95 um) is driven from (114.2, 173.6) um, east of row
  1's low_bank SRAM, and egress 1's header_input.out_data leaf (8 registers at x 183 to 187 um) from (126.4, 105.6)
  um, west of egress 1's three SRAMs.
- Both slew misses come from the tree stage, which leaves some clock nets' drivers far from their loads: of the
  clock nets that drive registers, 16 of 4,434 on f04 and 9 of 4,415 on r18c have their driver 30 to 61 um from
  the centre of their loads, nearly all in the egress and reorder units beside the SRAMs (the slew misses are the
  nets among them that cross an SRAM). The mend is to keep each such buffer on its loads' side of a macro in the
  tree stage, which means routing both revisions again, or to move the buffers by a routed ECO; neither is done.
  The cell-inserting routed ECO has not yet rerouted cleanly (runs/r16).
- The final revision's port registers at SS (f04's sign-off run, clocks): 51.5 ps from their mean against 47.15 ps,
  on 23 of 3,749 port registers, the earliest g_row[0].u_port.w_skid.held_data[132] at 354.9 ps against a mean of
  406.4 ps; TT and FF pass. No pending row listed it before the run, so the run failed. The project's clock check on
  the flow's extraction reads that register 39.7 ps early and the spread at most 41.3 ps, so it cannot stand in for
  sign-off's figure here. Delaying the early registers' leaves, by flavour swaps in the clock tree as for hold or in
  the tree stage, is not done.
- The final revision's record: its sign-off run was made without `--record`, so `runs/signoff.csv` holds only the
  base's figures and the run's record check failed. The next whole run of the final revision is to be made with
  `--record` and the file committed; its row in `signoff/pending` is to be removed before that run, under which
  record reads not applicable.
- The reset's fall at the gated pins meets one period of the pin's clock, the bound that the SDC gives with its
  reason, but not the stricter reading of that period less the pin's output delay (563 ps for s pins, 473 ps for m
  pins): on r18c it misses that by 285.7 ps at SS at m1_rready. The reset pin sits in the middle of the north edge,
  and the path crosses to the gates on the east and west edges.
- The project's clock check (`make check-clock`) reads the tree stage's placement estimate and fails on r18's tree at
  SS (a port register 47.2 ps off the mean, at the limit) and at TT (clock pin slew 68.5 ps), and on the final
  revision's tree at SS (49.7 ps) and TT (70.8 ps). On the routed databases with the flow's extraction it passes at
  SS and FF and fails at TT on the leaves above (106.5 ps on r18c, 73.2 ps on f04).
- Repeatable rebuilds: flow/canonical_nets.py (commit 3bddc7a) fixes the numbering of synthesis's mapped nets, and
  floorplan, power grid, tree and global route stage then repeat exactly. Whether global placement repeats on a
  fixed netlist is not yet shown.
- The tree builder's level balancing (-balance_levels) is obsolete in this OpenROAD and builds the same tree; no
  other balancing was tried (runs/r17).
- The wall time of `make signoff` from a clean checkout was not measured; it is expected to exceed the 5-hour aim.
  Detailed routing took 152 minutes in r18 and 190 in f03. r18c's whole sign-off run took 12,610 s (3.5 hours)
  on 6 jobs beside f03's router, and r18d's and f04's, side by side on 6 and 8 jobs, 12,551 s and 13,162 s; the routing
  check ended last.
- scan_en and test_mode have no buffer trees of their own: placement repair buffers them like any other net, and
  shift mode meets setup and hold in r18c's sign-off run. A tree of its own changes placement and every later stage.
- The route stage needs about 48 GB. `flow/route_memory.sh` adds a swap file under /var/cache before routing where
  memory and swap fall short of 60 GB. The router's peak did not move with its thread count (41.7 to 47.8 GB on 8 to
  14 threads in r07 to r12; 47.8 GB on 12 threads in r15 to r18, 46.3 GB in f03), and this OpenROAD gives no command to set its batch
  size; the worker size was not tried.
- The synthesized design has 133,192 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- On the default draw two base mutants survive, each with its reason in runs/v01, and runs/v04 traces them again:
  rtl/noc_reorder.sv line 452 (a slot's written bit) and rtl/noc_apb_bridge.sv line 128 (the launch condition of
  the held write data). Each changes a value only under stimulus that the interface rules exclude (a fifth R beat
  for one ID, PWDATA that changes within an APB access), so neither has a test.
- The bench switches its assertions off from the start of power-on until four apb_clk cycles after both resets
  fall, because from a random power-up state a unit can leave reset at the first noc_clk edge. The power-up check of
  the gated pins runs in that time, and every other check after it.
- The read goal's round trip is the one that the controllers present (FIGURE read_round_trip_cycles, 127 cycles at
  most). With every read slot busy, a slot is held 192 cycles on average and up to 570 cycles in the run, because it
  also waits at the R outputs and behind the earlier slots of its ID.
- scripts/check_floorplan.tcl knows cells by master name (BUF, HB and INV on the scan path, ICG on the clock path,
  DFFASRHQN and the stage's instance name for the synchronizers), takes each clock's even share of chain length from
  the database, and does not check chain order or polarity. scripts/check_reset_paths.tcl takes its database as a
  variable, not as a make prerequisite, and its failure on a missed bound was seen only on a copy with the limit
  halved, outside make.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on the RTL of both revisions (the
final revision's after `make final-source` has applied eco/regulator.patch to copies of `rtl/` and `tb/`), with 7
jobs each, beside the synthesis of both. It then places the base in `build/ci/noc_slice` and runs on the placed
database the sign-off command's early checks, the floorplan and scan check `scripts/check_floorplan.tcl` and the
reset path check `scripts/check_reset_paths.tcl` at SS in both modes, each of the two also seen to fail on its
damaged copy (`tests/cases/floorplan_damage.tcl` with 11 faults, `tests/cases/reset_paths_damage.tcl`). Beside the
placement it runs the sign-off command's early checks on the final revision's synthesized netlist, which judges no
taps. A landing on which the patch no longer applies, or a regulator test fails, fails CI.

CI's placement differs from the flow's in global placement alone. `flow/global_place_ci.tcl` leaves out the
timing-driven passes and runs on 15 threads, while the flow's `flow/global_place.tcl` keeps them on 8 threads.
Scan insertion, the gate synchronizers' move, repair and the port buffers come from `flow/place.tcl` in both.
Neither the early checks nor the floorplan check judges slack. CI's placement leaves more work to placement repair,
so its timing and utilization are not the flow's (44.3% on this RTL, against r18's 43.5%). It is written to a build
folder of its own for that reason, so that `make cts` and the stages after it, which read `build/noc_slice`, cannot
start from it.

`make ci` through `.ci/run` on a clean clone of commit e700c28 with an empty HOME passed in 1,541 s (26 minutes),
beside the end of f04's sign-off run. The machine's memory in use peaked at 33 GB, that run included.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `finish` | the flow stages (the `eco` stage swaps flavours on the routed database, data path cells for setup and slew at SS and clock tree cells for hold at FF, and keeps every wire; timing is repaired on the global route); each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes. `ROUTE_PASSES=N` stops the router after N passes, `ROUTE_THREADS` sets its threads, `ROUTE_DEADLINE` (seconds since 1970) starts no pass that would end after it, `ROUTE_STEPS` picks passes of the router's schedule by index (default r12's `0 1 3 4 5 6 7 8 9` on 12 threads, `all` for the router's own schedule), and `FINISH_FROM=route` finishes the routed database without the ECO. The route stage first runs `flow/route_memory.sh` |
| `make` | the hand-off views of the routed block in `build/noc_slice/views` (LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode, and the pin order file noc_slice_pins.txt with each pin's edge, position and layer), then the final revision's |
| `make final-TARGET` | any target above for the final revision (final-place, final-finish, final-views, ...), in `build/noc_slice_final`, after `make final-source` applies `eco/regulator.patch` to copies of `rtl/` and `tb/`; `make final-bench` and `final-verify` run its RTL checks, and `make signoff-final` its whole sign-off |
| `make check-revisions` | the two revisions' macros (name, master, location, orientation) and pin shapes, outline and core, compared on the final databases (floorplans with `REVISION_DB_BASE` and `REVISION_DB_FINAL`); `check-revisions-bad` shows it failing on a moved SRAM |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks below with their bad inputs, and the full sign-off run |
| `make check-reset-paths` | the reset pins' fall through the gate synchronizers to the 30 gated pins and through u_apb_reset to apb_pready, in func and shift at SS, TT and FF (`CHECK_CORNERS`), on `RESET_DB` (the placed database by default) with `RESET_SPEF` if given; `check-reset-paths-bad` shows it failing on a copy whose row 0 gate flops are never cleared, and `make signoff` runs both on the routed database |
| `make check-clock`, `check-cells` | the project's clock tree check (slew, port registers against the mean arrival, at SS, TT and FF) and cell check (utilization, SLVT share); each `-bad` target shows it failing on a damaged copy |
| `make clock-groups` | clock arrivals and skew of the final design by group (port registers, SRAM clock pins, other registers, for each clock), each SRAM against the registers it exchanges data with, and the worst setup and hold slack into and out of each SRAM, at SS, TT and FF; `GROUPS_SPEF_DIR` names a folder of sign-off SPEF files (SS.spef, TT.spef, FF.spef), else the final database is extracted; `clock-groups-bad` shows it failing on a copy with an unclocked SRAM |
| `make scan-sim`, `reset-sim` | the scan flush of all 17 chains of the final netlist (Verilator) and the four-state reset test (Icarus); each `-bad` target shows it failing on a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture`, `final_picture`, `layout_picture` | pictures of the placed or the finished design; `layout_picture` draws the README's (macros and cells by unit, no routing; needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

Kept outside the build: the hold ECO that inserts delay buffers on the routed database and reroutes the changed
nets (`flow/eco_slack.tcl`, `flow/eco.tcl`, `flow/eco_neighbours.tcl`, `flow/eco_route.tcl` and
`flow/noc_slice/eco_settings.tcl`). No current layout needs it, and neither the stages nor CI run it. It runs by
`make eco ECO_HOLD=1` at commit 1e6e63b, the last commit whose eco stage has that option.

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
| `scripts/`, `tests/cases/` | the project's own floorplan and scan, reset path, clock and cell checks, and the bad inputs of every check |
