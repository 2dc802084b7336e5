# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![placed noc_slice](doc/noc_slice_place.png)

## Status

The base revision is taken through placement in CI and through the clock tree and global routing in run r07.
Detailed routing has never finished: in run r09 the router ran out of the machine's 47 GB in the last tenth of its
first pass. There is therefore no routed database, GDS or full sign-off run, and nothing is signed off. The RTL is
not frozen, because the routed timing that would decide it has not been seen. The outline stays 243.0 x 267.3 um of
core in a die of 245.7 x 270.0 um (66,339 um2).

The place stage now repairs setup on its estimate (commit c374e93). In CI of e961f0d it placed at -2.5 ps with 5
failing endpoints, and on r07's global placement it took the placed WNS from -53.2 to -2.9 ps (r09a). Three builds
without it had ranged from -39.2 to -64.6 ps against this stage's bar of -47 ps.

The figures of the bench, coverage and mutants come from one `make ci` run on a clean clone of commit e961f0d
(passed in 65 minutes). The placed figures come from that run and from r09a. The clock tree and global routing figures come from
run r07 (RTL of a39952f, the same as today's, with the flow of commit 4342d1c, one clean build on 8 threads). Later
commits change documents and records only.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2034 (1948 to 2043 over seeds 1 to 12, runs/v02) | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 4001 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% | signoff coverage |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% | signoff mutants |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 134,369 | synthesis |
| starting utilization | 44% | 43.9% in a 243.0 x 267.3 um core, with the scan flops | placement |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -2.5 ps, TNS -7.8 ps, 5 of 83,834 endpoints (CI of e961f0d); -2.9 ps in r09a | placement |
| port registers around the mean clock arrival | within 47.2 ps at every corner | 44.6 ps at SS, 33.3 at TT, 26.7 at FF | project's clock check, r07 tree |
| clock pin slew at TT | at most 60 ps | 51.6 ps | project's clock check, r07 tree |
| setup and hold at SS and FF, routed | 0 | not routed; after the tree -35.8 ps setup and -25.0 ps hold (estimated), at global route -72.9 and -26.6 | r07 |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only) | flow settings |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS | clean | not run on a routed layout | |

Closed: the function, the bench goals on the sign-off seed, coverage and mutants, the early sign-off checks, the
floorplan targets and the setup bar at placement, and the clock tree targets (slew and port registers) on the r07
tree. On a netlist written from that tree, the sign-off command's size, structure and crossings checks passed, the
scan flush passed all 17 chains, and the four-state reset test found no unknown control output. On the global-route
database with fill (r09), size, structure, equiv, crossings, gatesim, placement, macros and grid passed. Open:

- Detailed routing. The router's memory rises within each batch of its first pass and falls after it. On 8 threads
  it reached 43 GB at 70% of the pass and 46.7 GiB past 90%, where the kernel stopped it (r09). Its first three
  passes each reroute every net, about 100 minutes apiece here. Fewer threads do not lower the peak: on 4 threads
  the first tenth of the pass held 19.8 GB, against 20.8 GB on 8. The routed ECO, the GDS, the full sign-off run,
  IR drop, DRC and LVS wait on it.
- Setup at global route misses by 72.9 ps, with 608 failing endpoints, and hold by 26.6 ps with 431 (r07, placed
  before the setup repair at placement). The repair is the routed ECO of flow/eco.tcl, which has not been run.
- The DRC deck, run on the global-route database, marks the SRAMs' 24 nm M4 pin squares (M4.W.5, M4.S.2), gate
  cuts with no gate (GCUT.AUX.1) and markers under a blank rule name. None is resolved (r09).
- The SRAM clock pins arrive 32 ps before their registers' mean at SS, and up to 116 ps before the farthest one.
- The scan_in ports miss hold into the first flop of their chain by up to 25 ps after the tree.
- The synthesized design has 134,369 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- Placement repair buffers scan_en, with its 41,000 loads, in chains up to 94 buffers deep; its delay in shift has
  not been checked, and a tree of its own is the likely fix.
- Three mutants survive, each with its reason in runs/v01. A second draw (`--seed 2`) catches 28 of 30 and 18 of
  20, and one of its survivors, the age bit of one pair of queue entries, waits for a test (runs/v03).
- The read figure depends on the bench's random seed, and seed 12 gives 1948, below the goal of 1950 (runs/v02).
  Only the default seed is a sign-off run.
- `make ci` takes about 70 minutes here, most of it timing-driven global placement, against an aim of 20 minutes.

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
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `finish` | the flow stages; each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes. `ROUTE_PASSES=N` stops the router after N passes, and `FINISH_FROM=route` finishes the routed database without the ECO |
| `make` | the hand-off views of the routed block in `build/noc_slice/views` (LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode) |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks below with their bad inputs, and the full sign-off run |
| `make check-clock`, `check-cells` | the project's clock tree check (slew, port registers against the mean arrival, at SS, TT and FF) and cell check (utilization, SLVT share); each `-bad` target shows it failing on a damaged copy |
| `make scan-sim`, `reset-sim` | the scan flush of all 17 chains of the final netlist (Verilator) and the four-state reset test (Icarus); each `-bad` target shows it failing on a broken netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make picture`, `final_picture` | the README picture from the placed or the finished design (needs ImageMagick) |
| `make model` | the two Murphi models in `model/` (outside CI, about five minutes) |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, read where it is installed. `make model` also needs Debian's rumur. The route stage
runs OpenROAD on Debian's jemalloc (libjemalloc2) where it is installed.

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
