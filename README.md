# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![placed noc_slice](doc/noc_slice_place.png)

## Status

The base revision is taken through placement. Clock tree, routing, GDS and the full sign-off run are not made yet,
so nothing is signed off. Every figure below comes from one `make ci` run on a clean clone of commit a8ea109
(runs/r04 and runs/v01); the commits after it change documents, records, the floorplan check's bad input and the make target of the
README picture only.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2015 | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 3999 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 6 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% | signoff coverage |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 | signoff mutants |
| cells (synthesized) | about 50,000 planned, at most 150,000 | 131,942 | synthesis, r04 |
| starting utilization | 44% | 43.6% in a 225.6 x 248.2 um core | placement, r04 |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -81.1 ps, TNS -2.3 ns | placement, r04 |
| setup and hold at SS and FF, routed | 0 | not run | |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only so far) | flow settings |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the function, the bench goals, coverage and mutants, the locked constraints' early checks and the
floorplan targets at placement. Open: placed timing misses the bar of this stage by 34 ps (the header hop across
the middle into egress 0, see runs/r04); the cell count is 2.6 times the estimate (runs/r01); the clock tree, scan
stitching, routing, power and IR analysis and the full sign-off run are the next work. `make ci` takes about 58
minutes here, most of it timing-driven global placement of 132,000 cells, against an aim of 20.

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
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages; each writes `build/noc_slice/STAGE.odb` and restarts only when its inputs' content changes |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture` | the README picture from the placed design (needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, read where it is installed. `make model` also needs Debian's rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model, and the SRAM simulation model |
| `model/` | Murphi models of the message protocol and of the reorder unit's slot pipeline |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | the Tcl flow: common procedures, block settings, synthesis, floorplan, power grid, placement |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own floorplan check and its bad input |
