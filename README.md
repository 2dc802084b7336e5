# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![routed noc_slice](doc/noc_slice_final.png)

## Status

The base revision has been routed once, dirty. Run r10 took r07's global-route database through one pass of the
detailed router, a flavour-swap ECO and the finish stage to GDS. The first full sign-off run, on the routed database
before the ECO, had not ended when these figures were taken: its routing check reads the die in strips of about 35
um, one strip at a time, 20 to 40 minutes each. Nineteen checks had ended (and three had nothing to judge), and drc,
rtl, lvs, electrical and slack had failed. Their misses stand in `signoff/pending`. The run has no verdict yet,
`runs/signoff.csv` has not been written, and nothing is signed off.

RTL freeze is declared at commit a39952f, the last change to `rtl/`. The routed run called for no RTL change. After
the routed ECO, setup at SS misses by 2.9 ps on 3 endpoints, all paths from input ports, and the other misses lie in
routing, hold repair, the shift-mode constraints and the register pairing of the rtl check. Later RTL changes need a
reason from a report, a review or a failing test. The outline is frozen at a 243.0 x 267.3 um core (1.1 tall to 1
wide, 43.9% at placement) in a die of 245.7 x 270.0 um, 66,339 um2.

The router needs more memory than this machine's 47 GiB for this block. It holds every worker of a batch until the
batch ends, and a batch covers about a quarter of the die. r10 ran with a 64 GB swap file, outside the repository,
and peaked at 48.9 GB. Its first pass took 116 minutes on 14 threads (little faster than on 8), so only one pass of
the router's schedule ran, and 57,655 router violations remain.

The bench, coverage and mutant figures come from the full sign-off run of r10 and from `make ci` on a clean clone of
commit 3472fdf (passed in 63 minutes). The placed figures come from that CI run and from r09a. The routed figures
come from r10: RTL of a39952f, placed and clocked with the flow of commit 4342d1c (r07), routed with that of commit
0aff30c, repaired and finished with that of commit 22e548e. Its full sign-off run was made with the configuration
and sources of commit 0aff30c, on the routed layout before the ECO.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2034 (1948 to 2043 over seeds 1 to 12, runs/v02) | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 4001 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% | signoff coverage, r10 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (second draw 28 of 30 and 18 of 20, runs/v03) | signoff mutants, r10 |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 134,369 | synthesis |
| starting utilization | 44% | 43.9% in a 243.0 x 267.3 um core, with the scan flops | placement |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -5.4 ps, TNS -25.4 ps, 12 of 83,834 endpoints (CI of 3472fdf); -2.9 ps in r09a | placement |
| setup at SS, routed | 0 | -60.1 ps, 213 of 82,463 endpoints (before the ECO); -2.9 ps, 3 endpoints, all from input ports (after the ECO) | r10 sign-off run, and its timing rerun after the ECO |
| hold at SS, TT and FF, routed | 0 | -18.7 ps at FF, 192 endpoints in func; -12.9 ps at SS (1), -16.7 ps at TT (7) | r10 sign-off run |
| recovery and removal, shift | 0 | recovery -4.19 ns (8 endpoints), removal -105 ps (4) | r10 sign-off run |
| slew | at most 320 ps | 47 pins over at SS, worst 1.28 ns | r10 sign-off run |
| port registers around the mean clock arrival | within 47.2 ps at every corner | 44.6 ps at SS, 33.3 at TT, 26.7 at FF | project's clock check, r07 tree |
| clock pin slew at TT | at most 60 ps | 51.6 ps | project's clock check, r07 tree |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only) | flow settings |
| static IR drop per rail | at most 3% | not ended in the r10 sign-off run when these figures were taken | r10 sign-off run |
| router violations | 0 | 57,655 after one pass (8,821 shorts) | r10 route |
| DRC | clean | 18 judged rules broken, 595 markers on 135 of 675 windows | r10 sign-off run |
| LVS | clean | 3,983 shorts; the other 6 items pass | r10 sign-off run |

Closed: the function, the bench goals on the sign-off seed, coverage and mutants, the early sign-off checks, the
floorplan targets, the setup bar at placement, and the clock tree targets (slew and port registers) on the r07 tree.
On a netlist written from that tree, the scan flush passed all 17 chains and the four-state reset test found no
unknown control output. In the full sign-off run of r10, lock, design, bench, coverage, mutants, gatesim, size,
structure, equiv and crossings passed on the RTL and the final netlist, and placement, power, parasitics and corners
passed on the routed layout. Open, each with its row in `signoff/pending` where the sign-off command judges it:

- Routing. One pass of the router's schedule ran, and left 57,655 violations (8,821 shorts). The next two passes
  reroute every net again, about two hours each here, before the passes that work on violations only, and the
  router runs here only with the swap file.
- Setup. After the flavour-swap ECO, setup at SS misses by 2.9 ps on 3 endpoints, all from input ports (m0_awready
  into a clock-gate enable, s0_rready into two reorder data registers). The flow's own timing read +5.3 ps there.
- Hold. The routed layout misses hold by up to 18.7 ps at FF (192 endpoints in func), the worst from scan_in[2] into
  the first flop of its chain. No hold repair has run on it, because new buffers need the router.
- The rtl check. 1,440 RTL registers and 1,260 registers of the final netlist have no partner, and 7,296 of 39,061
  registers and 40 SRAM inputs stay unproved. The netlist's unpaired registers carry generated names, and it holds
  1,067 clock gates and 104 flops so named. Test syntheses of noc_port and noc_egress alone kept their arrays'
  register names, so the cause is not yet traced. The equiv check, which compares the final netlist with the
  synthesized one, passes.
- Shift-mode reset timing. The shift SDC bounds the path from noc_clk to the APB-side synchronizer of the noc_clk
  reset at 943 ps, and the bound also covers the noc_rst_n port with its 4.5 ns input delay (-4.19 ns on 8
  endpoints). Removal misses by 105 ps on 4 reset synchronizers, which noc_rst_n reaches straight from its
  port with a minimum input delay of 0 in shift, ahead of their clock.
- Slew and port buffers. 47 pins exceed the 320 ps slew limit at SS, worst 1.28 ns, and all of them are loads of
  the test_mode port. The flow's SDC holds test_mode by case analysis, so buffer_ports and repair_design leave its
  net, which reaches every reset gate of the die, unbuffered. 67 ports meet logic with no buffer, which has not been
  traced yet.
- DRC. On 135 of the die's 675 windows the deck breaks 18 of the rules that it judges, with 595 markers, most of
  them M4 spacing and bends (M4.S.2 160, M4.AUX.3 121, M4.S.1 112) spread over the die where the router's first pass
  left them. The classes seen at the SRAM pins on the unrouted layout of r09 (M4.W.5, GCUT.AUX.1 and the markers
  with no rule name) no longer appear.
- LVS finds 3,983 shorts, the router's leftovers.
- The SRAM clock pins arrive 32 ps before their registers' mean at SS (r07 tree), and up to 116 ps before the
  farthest one.
- Placement repair buffers scan_en, with its 41,000 loads, in chains up to 94 buffers deep. A tree of its own is the
  likely fix.
- The synthesized design has 134,369 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- On the default draw three mutants survive, each with its reason in runs/v01. runs/v04 traces them again. Each
  changes a value only under stimulus that the interface rules exclude (a fifth R beat for one ID, PWDATA that
  changes within an APB access, scan_en high during traffic), so none has a test. The second draw (`--seed 2`) catches
  28 of 30 and 18 of 20, and one of its survivors, the age bit of one pair of queue entries, waits for a test
  (runs/v03).
- The read figure depends on the bench's random seed, and seed 12 gives 1948, below the goal of 1950 (runs/v02).
  Only the default seed is a sign-off run.
- `make ci` takes about 65 minutes here, most of it timing-driven global placement, against an aim of 20 minutes.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on the RTL, synthesizes and
places the block, runs the sign-off command's early checks on the placed database, and holds the placement to the
floorplan targets with `scripts/check_floorplan.tcl`, which is also seen to fail on a damaged copy
(`tests/cases/floorplan_damage.tcl`).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `finish` | the flow stages; each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes. `ROUTE_PASSES=N` stops the router after N passes, `ROUTE_THREADS` sets its threads, `ROUTE_DEADLINE` (seconds since 1970) starts no pass that would end after it, `ECO_MOVES=vt_swap` limits the ECO to flavour swaps that keep the wires, and `FINISH_FROM=route` finishes the routed database without the ECO |
| `make` | the hand-off views of the routed block in `build/noc_slice/views` (LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode) |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks below with their bad inputs, and the full sign-off run |
| `make check-clock`, `check-cells` | the project's clock tree check (slew, port registers against the mean arrival, at SS, TT and FF) and cell check (utilization, SLVT share); each `-bad` target shows it failing on a damaged copy |
| `make scan-sim`, `reset-sim` | the scan flush of all 17 chains of the final netlist (Verilator) and the four-state reset test (Icarus); each `-bad` target shows it failing on a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture`, `final_picture` | the README picture from the placed or the finished design (needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it is installed. `make model` also needs Debian's
rumur. The route stage runs OpenROAD on Debian's jemalloc (libjemalloc2) where it is installed, and needs about 50
GB of memory for this block, so a machine of 47 GiB needs swap beside it (r10 used a 64 GB swap file).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model, and the SRAM simulation model |
| `tb/gate/` | the gate-level scan flush and reset tests, and the script that writes cell models from the kit's Liberty |
| `model/` | Murphi models of the message protocol and of the reorder unit's slot pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | the Tcl flow: common procedures, block settings, and one script for each stage from synthesis to the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own floorplan, clock and cell checks, and the bad inputs of every check |
