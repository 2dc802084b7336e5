# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![placed noc_slice](doc/noc_slice_place.png)

## Status

The base revision is taken through placement in CI and meets this stage's timing bar there. A first pass of the
back end (scan, clock tree and routing) is under way on the netlist of the previous revision (runs/r05). Nothing is signed off: the full sign-off run has not
been made. The figures of the RTL, synthesis and placement come from one `make ci` run on a clean clone of commit
a39952f (runs/r06). Its floorplan check failed on the depth of the scan_en buffers and was run again on the same
build with the check's fix of the next commits, and passed. The clock tree figures come from run r05 (the r04
netlist with the flow of commit 7d76d23), as marked. Later commits change the route stage, the floorplan check,
documents and records only.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2034 | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 4001 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% | signoff coverage |
| mutants caught, all and control | 85% and 70% | 96.7% and 85% | signoff mutants |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 134,369 | synthesis, CI |
| starting utilization | 44% | 43.9% in a 243.0 x 267.3 um core, with the scan flops | placement, CI (r06) |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -39.2 ps, TNS -0.45 ns | placement, CI (r06) |
| port registers around the mean clock arrival | within 47 ps at every corner | 37.6 ps at SS, 24.8 at FF | clock tree, r05 |
| clock pin slew at TT | at most 60 ps | 107 ps at an SRAM clock pin | project's clock check on an r05 tree |
| setup and hold at SS and FF, routed | 0 | not run (after the tree: -24.8 ps setup, -4.9 ps hold, estimated) | r05 |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only) | flow settings |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS | clean | not run | |

Closed: the function, the bench goals, coverage and mutants, the early sign-off checks and the floorplan targets at
placement. Open:

- The synthesized design has 134,369 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- 50 endpoints still fail setup at placement (worst -39.2 ps, within this stage's bar), all in the port's
  allocation stage and the reorder unit's slot pick (runs/r06).
- The first routing run (r05) is in progress. The full sign-off run, IR drop, DRC and LVS have not been made, and
  the RTL is not frozen.
- The SRAM clock pins, hung on register leaf nets, exceed the clock slew limit at TT.
- Placement repair buffers scan_en, with its 41,000 loads, in chains up to 94 buffers deep; its delay in shift has
  not been checked, and a tree of its own is the likely fix.
- Four mutants survive, one of them new in the QoS arbiter's run counter (bit 3 of the previous run is never
  checked by a run of eight or more grants); runs/v01 gives the reasons for the other three.
- The read figure depends on the bench's random seed. Over seeds 1 to 12 of the workload run, on this RTL without the
  port's registered conflict flag, it averaged 1989 beats per kcycle, and one seed gave 1948, below the goal of
  1950. Only the default seed is a sign-off run.
- test=reset expects the first AW and AR at an exact edge while its masters leave random gaps, so a change that
  shifts the random stream can fail it without a fault in the design. The bench is not yet changed.
- `make ci` takes about an hour here, most of it timing-driven global placement, against an aim of 20 minutes.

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
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `finish` | the flow stages; each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes |
| `make` | the hand-off views of the routed block in `build/noc_slice/views` (LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode) |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks below with their bad inputs, and the full sign-off run |
| `make check-clock`, `check-cells` | the project's clock tree check (slew, port registers against the mean arrival, at SS, TT and FF) and cell check (utilization, SLVT share); each `-bad` target shows it failing on a damaged copy |
| `make scan-sim`, `reset-sim` | the scan flush of all 17 chains of the final netlist (Verilator) and the four-state reset test (Icarus); each `-bad` target shows it failing on a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture` | the README picture from the placed design (needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, read where it is installed. `make model` also needs Debian's rumur.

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
