# Saharsa-NOC: noc_slice

noc_slice is one memory-access slice of an FPGA's network on chip, built in ASAP7 for 1.06 GHz. Four AXI4 slave
ports on the west edge take bursts of up to 16 beats of 128 bits. Each burst is split into 64-byte sub-requests,
which an XOR hash of the address sends to one of two AXI4 master ports on the east edge through a column of four
switches. Read data and write responses come back on point-to-point lanes and are put back in AXI order per ID in
each port's reorder unit. Each channel's egress arbitrates its queue by three QoS classes with aging and read and
write grouping. The block holds 14 fakeregfile_128x64 memories: two per reorder unit and three per egress.

![routed noc_slice](doc/noc_slice_final.png)

## Status

The base revision has been rebuilt from synthesis and routed in two passes of the detailed router (run r11), with a
flavour-swap ECO and the finish stage to GDS. A whole sign-off run on it, with the configuration and sources of
commit 9744087, ended SIGNOFF OPEN after 3 hours. Twenty checks passed and six had nothing to judge. Rtl, routing,
ir, drc, lvs, slack, clocks and electrical failed, and each miss stands in `signoff/pending`. Nothing is signed off.
The run wrote `runs/signoff.csv`.

The flow has since been changed for four of those misses (commits 5e35b73 to 977da8b, runs/r12). Synthesis keeps the
RTL's register names for the rtl check, the M7 straps stand at half the pitch for the IR drop, placement repairs
slew and capacitance with a margin, and the clock tree's leaf clusters are smaller. Run r12 rebuilds the base with
these changes. Its synthesized netlist passes the rtl check, and the project's own grid analysis at placement reads
a drop of 2.18% against 3.31% on r11's grid. At this commit r12 was still in the router, so no sign-off check has
judged its layout.

RTL freeze is declared at commit a39952f, the last change to `rtl/`. The routed runs called for no RTL change, and
the misses left lie in routing, the register pairing of the rtl check and the last picoseconds of timing. Later RTL
changes need a reason from a report, a review or a failing test. The outline is frozen at a 243.0 x 267.3 um core
(1.1 tall to 1 wide, 43.5% at placement and 47.7% with the tree, repair and port buffers) in a die of 245.7 x 270.0
um, 66,339 um2.

The router needs more memory than this machine's 47 GiB for this block. It holds every worker of a batch until the
batch ends, and a batch covers about a quarter of the die. r11 ran with a 64 GB swap file, outside the repository,
and peaked at 47.8 GB. Its first pass took 53 minutes on 14 threads and left 59,638 violations, and its second 77
minutes and left 8,556. The passes after these work on violations only, and were not run. r12's router, on 12
threads, took 40 minutes for its first pass (62,918 violations) and 61 for its second (9,014), and then goes on to
the passes that work on violations only.

The figures come from r11: RTL of a39952f, placed, clocked and routed with the flow of commit 78c33fd, repaired with
the same, finished with that of commit e9bafbc, and judged by the whole sign-off run with the configuration and
sources of commit 9744087. Figures marked r12 come from the flow of commit 977da8b. `make ci` on a clean clone of
commit 977da8b passed in 42 minutes.

| target | limit | measured | source |
|---|---|---|---|
| read beats per kcycle, four ports | at least 1950 | 2034 (1948 to 2043 over seeds 1 to 12, runs/v02) | bench, test=workload |
| write beats per kcycle, four ports | at least 1950 | 1995 | bench, test=workload |
| mixed beats per kcycle | at least 3900 | 4001 | bench, test=workload |
| request latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| response latency, farthest pair | at most 8 cycles | 7 | bench, test=latency |
| coverage, lines and branches | at least 90% | 99.8% and 99.8% | signoff coverage, r11 |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% (second draw 29 of 30 and 18 of 20, runs/v05) | signoff mutants, r11 |
| cells (synthesized) | about 50,000 planned; at most 150,000 (1.5 times the locked 100,000) | 134,369 | synthesis |
| starting utilization | 44% | 43.5% in a 243.0 x 267.3 um core, with the scan flops and port buffers | placement, r11 |
| final utilization | at most 48% | 47.7% | project's cell check, r11 |
| setup WNS at SS, placed, ideal clocks | no worse than -47 ps at this stage | -3.6 ps, TNS -7.3 ps (r11); -5.4 ps in the CI run of 3472fdf | placement |
| setup at SS, routed | 0 | +4.3 ps, no failing endpoint; worst from s1_rready into a reorder data register | r11 whole sign-off run |
| hold at SS, TT and FF, routed | 0 | -0.6 ps at FF on 1 endpoint (func and shift); +25.6 ps at SS and +14.1 ps at TT | r11 whole sign-off run |
| recovery and removal, shift | 0 | met (the SDC of e9bafbc missed recovery by 3.88 ns on 6 endpoints from apb_rst_n, fixed by 395b7c5) | r11 whole sign-off run |
| slew, capacitance and port buffers | Liberty's and the SDC's limits; a buffer at every switching port | 3 pins over 320 ps at SS (worst 343 ps, one net); capacitance met; every switching port buffered | r11 whole sign-off run |
| port registers around the mean clock arrival | within 47.2 ps at every corner | 36.3 ps at SS, 24.6 at TT, 17.6 at FF | project's clock check, r11 tree |
| clock pin slew at TT | at most 60 ps | 63.5 ps on 13 of 40,249 pins, routed (57.2 ps on the tree's estimate; 57.4 ps on r12's) | r11 whole sign-off run; project's clock check |
| SLVT share | at most 28% | 0% (the flow maps to RVT and LVT only) | project's cell check, r11 |
| static IR drop per rail | at most 3% | 3.23% on VDD and on VSS, worst at egress 0's data_low SRAM, at 143 mW (r12's grid at placement: 2.18% and 2.15% in the project's own analysis, 3.31% and 3.33% on r11's) | r11 whole sign-off run |
| router violations | 0 | 8,556 after two passes (594 shorts, 11 cut shorts) | r11 route |
| DRC | clean | 10 judged rules broken, 156 markers on 135 of 675 windows | r11 whole sign-off run |
| LVS | clean | 254 shorts; the other 6 items pass | r11 whole sign-off run |
| final netlist against the RTL | equal | 7,294 of 38,998 registers and 40 SRAM inputs differ (r11); r12's synthesized netlist passes, with 81 of 123,672 points on random cycles | r11 whole sign-off run; rtl check on r12's floorplan |
| scan flush and four-state reset test | pass | all 17 chains flushed; no control output unknown after reset | make scan-sim, reset-sim on r11's final netlist |

Closed: the function, the bench goals on the sign-off seed, coverage and mutants, the early sign-off checks, the
floorplan targets, the setup bar at placement, the port register targets of the clock tree and the cell targets
(utilization and SLVT share) on r11. On r11's final netlist the scan flush passed all 17 chains and the four-state
reset test found no unknown control output, and each failed on its broken copy. In r11's whole sign-off run lock,
design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings, placement, macros, grid, parasitics,
corners, power, sdc, constrained, exceptions and goals passed. Setup is met at every corner, and the shift recovery
miss of the first sign-off part (3.88 ns from apb_rst_n, on the SDC of e9bafbc) is gone with the SDC of 395b7c5.
The 8 shift exceptions that the first part found matching no path pass in the whole run. An OpenSTA session on r11's
final netlist still found no path in shift mode for the APB bridge's held and result bounds, and commit d33137c keeps
them only for the flow's own shift repair.

Open, each with its row in `signoff/pending` where the sign-off command judges it:

- Routing. Two passes of r11's router ran, and left 8,556 violations (594 shorts). The routing check fails 32 of its
  35 items on these leftovers. The passes that work on violations only have not run on r11. r12 runs them after its
  second pass (ROUTE_STEPS), and the router runs here only with the swap file.
- Hold. One endpoint misses hold at FF by 0.6 ps in both modes (egress 1's data_lane[126] into
  data_high.write_data[62]). The routed ECO swaps flavours only, and a hold buffer needs the router again. A hold
  margin of 20 ps after the tree, tried in r12, cost the s3_rready paths 30 ps of setup, so the margin stays 15 ps.
- Slew. Three pins on one net, that of egress 1's sram_write_strb[3] register, exceed the 320 ps limit at SS (worst
  343 ps) in both modes. r12 repairs slew and capacitance at placement with a 20% margin.
- Clock slew. Once routed, 13 of 40,249 clock pins exceed 60 ps at TT (worst 63.5 ps, at egress 1's
  data_low.write_data[26] register). The project's clock check read 57.2 ps on r11's tree estimate, and 57.4 ps on
  r12's, whose leaf clusters hold at most 20 sinks within 40 um. r12's worst estimate is on a gated branch whose leaf
  buffer drives 13 registers, and routing added 6.3 ps in r11, so r12 may still miss the limit.
- IR drop. The static drop reaches 3.23% on VDD and on VSS (limit 3%) at egress 0's data_low SRAM, at 143 mW of
  workload power with 1.5 mW for each SRAM. r12's M7 straps stand at half the pitch, which the project's own analysis
  at placement puts at 2.18%. Sign-off has not judged that grid.
- The rtl check. On r11, 1,472 RTL registers have no partner, and 7,294 of 38,998 registers and 40 SRAM inputs are
  reported as differing from the RTL. Synthesis had reshaped the memory arrays (tag_pred's 32 words of 5 bits came
  out as [0..3][0..39]). Commit 5e35b73 maps them word by word before synthesis, and lists under [[retimed]] the 16
  registers that synthesis replaces with a constant port index. The check then passes on r12's synthesized netlist,
  with 81 of 123,672 compare points left to random cycles. r12's final netlist has not been compared.
- DRC. On 135 of the die's 675 windows the deck breaks 10 of the rules that it judges, with 156 markers, most of
  them M4 spacing (M4.S.2 82, M4.S.1 14), M4 bends (M4.AUX.3 15) and V4 spacing (25), where the router's second pass
  left them.
- LVS finds 254 shorts, the router's leftovers, one of them joining VDD and VSS with two clock nets.
- The SRAM clock pins arrive 39 ps before their registers' mean at SS (r11 tree; 44.5 ps in r12), and up to 120 ps
  before the farthest one.
- Placement repair buffers scan_en, with its 41,000 loads, in chains up to 94 buffers deep (r07). A tree of its own is
  the likely fix.
- The synthesized design has 134,369 cells, 2.7 times the planned 50,000 (runs/r01 has the count by unit). It is
  within the sign-off bar of 1.5 times the locked 100,000.
- On the default draw three mutants survive, each with its reason in runs/v01. runs/v04 traces them again. Each
  changes a value only under stimulus that the interface rules exclude (a fifth R beat for one ID, PWDATA that
  changes within an APB access, scan_en high during traffic), so none has a test. The second draw (`--seed 2`) catches
  29 of 30 and 18 of 20 (runs/v05), and the reasons for its three survivors are given in runs/v01 and runs/v03. The
  longer test=qos of v05 has not yet run in the gate-level check.
- The read figure depends on the bench's random seed, and seed 12 gives 1948, below the goal of 1950 (runs/v02).
  Only the default seed is a sign-off run.
- `make ci` takes about 45 minutes here, most of it timing-driven global placement, against an aim of 20 minutes.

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
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `finish` | the flow stages; each writes `build/noc_slice/STAGE.odb` (the last `final.odb`, `final.def`, `final.v` and `final.gds`) and restarts only when its inputs' content changes. `ROUTE_PASSES=N` stops the router after N passes, `ROUTE_THREADS` sets its threads, `ROUTE_DEADLINE` (seconds since 1970) starts no pass that would end after it, `ROUTE_STEPS` picks passes of the router's schedule by index (r12: `0 1 3 4 5 6 7 8 9`), `ECO_MOVES=vt_swap` limits the ECO to flavour swaps that keep the wires, and `FINISH_FROM=route` finishes the routed database without the ECO |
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
GB of memory for this block, so a machine of 47 GiB needs swap beside it (r10 and r11 used a 64 GB swap file).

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
