r17: timing repaired on the global route, routed, and swaps only after routing
=============================================================================

This run is the first attempt at the base's closure under the method of repairing timing before the detailed
router (commit 5c279e8). r16 routed a netlist whose own global route stage read setup at SS at -60.2 ps and hold at
FF at -17.9 ps, and then tried to mend hold after routing by inserting cells and rerouting, which stopped twice. Here
the global route stage repairs setup and hold on the global route's parasitics and reroutes the changed nets
incrementally; the detailed router then routes the repaired netlist; after routing only threshold flavours are
swapped, on the same footprint, with every wire kept.

The run restarts from r16's tree (build/noc_slice/cts.odb of r16, whose stamps match the committed stage scripts up
to the tree; the build folder survived from the previous session). Synthesis, floorplan, power grid, placement and
tree are r16's.

Margins, from one database
--------------------------

scripts/endpoint_slack.tcl wrote the slack of every endpoint within a window, on r16's global route database with the
global route's estimate (as the stage times it) and on r16's routed database with the router's extraction (SPEF read
before the SDC, as sign-off does), one corner a session: setup at SS within 150 ps with scan_en held, hold at FF
within 40 ps with scan_en free, as the repairs see them. The netlist is the same in both (the route stage changes no
cell). Routed slack minus the global route's, endpoint by endpoint:

====================================  ==========  =======  ======  =======  ======  =======
set                                   endpoints   mean     0.1%    1%       5%      worst
====================================  ==========  =======  ======  =======  ======  =======
hold at FF, all within 40 ps          51,451      -0.2     -8.5    -5.1     -2.8    -15.7
hold at FF, global route under 15 ps  2,025       +3.4     -7.7    -5.4     -4.0    -9.7
setup at SS, all within 150 ps        7,493       +15.2    -23.4   -16.1    -4.9    -29.0
setup at SS, global route under 50    2,775       +16.8    -23.1   -14.4    -4.2    -26.1
====================================  ==========  =======  ======  =======  ======  =======

(ps; a negative figure is an endpoint that the routed extraction reads worse than the global route.) Of the 93
endpoints that failed hold once routed, 11 had met it at global route, by at most 5.3 ps. r12's sign-off run read
hold at FF at -8.4 ps where the flow's extraction read -8.4 ps, so the flow's routed extraction stands in for
sign-off's here.

- Hold margin 12 ps: the near-critical endpoints lost at most 9.7 ps from global route to routed layout, and 2 ps is
  left for the repair's own new wires. At 12 ps, 994 endpoints were under the margin on r16's global route (2,025 at
  15 ps).
- Setup margin 5 ps: routed setup is on average 15 to 17 ps better than the global route's, and the tail (at most
  26 ps worse) is left to the flavour swaps after routing, which recovered 64 ps in r16 (-53.9 to +10.3 ps).

The global route stage
----------------------

flow/global_route.tcl (both corners loaded, func mode): global route, setup repair at the slow corner with scan_en
held, hold repair at the fast corner with scan_en free, legalisation of the new cells and incremental global
routing of the nets that they changed. Bounds: -max_buffer_percent 1 for setup and 3 for hold,
-max_repairs_per_pass 1. From build/noc_slice/reports/route_global_summary.txt:

==============================  ==============  ==============  ============  =============
step                            setup at SS     setup failing   hold at FF    hold failing
==============================  ==============  ==============  ============  =============
global route                    -60.2 ps        419             -17.9 ps      97
setup repair                    +5.0            0               -17.9         97
hold repair                     +5.0            0               +12.0         0
legalised, rerouted             +2.5            0               +11.7         0
==============================  ==============  ==============  ============  =============

Setup repair: 162 buffers, 473 cells resized (104 larger, 369 to the L flavour), 12 pin swaps, 5 clones, in about 6
minutes. Hold repair: 702 BUFx2 buffers, for 611 endpoints under the margin, in about 5 minutes. The log's worst
endpoint stood at +2.4 ps on an SI pin of row 1's switch (outer_rdata_flit[261]) for some 600 iterations while the
repair took the other endpoints one buffer at a time, and was repaired last; it was not the stall of r07. The
session took 1,071 s.

Timing in one session with both corners loaded is not sign-off's: with both corners, the ports' reference pin
(at_mean_arrival) is the register clock pin nearest the mean arrival at both corners, and with the fast corner
alone another one. The first report sessions read hold at FF in func at +4.6 ps, on input port paths (s3_wdata[24]
into row 3's write skid buffer, s0_arlen[2]), where the two-corner session read +12.0 ps. flow/global_route_hold.tcl
therefore repairs hold a second time with the fast corner alone loaded and the parasitics read ahead of the SDC. It
routes the repaired netlist globally from the start, since the first session's routes are not kept in a form that
the incremental router can start from. On that new global route hold read -3.7 ps on 20 endpoints (row 0's reorder
read skid buffer, held_data[54]), that is, a global route of the same netlist differed from the incremental one by
up to 15 ps at those endpoints. 249 more BUFx2 buffers (221 endpoints under the margin) took it to +9.4 ps, in 371 s.

flow/global_route_report.tcl then timed the result one corner and mode a session. Its first version read the SDC
before the parasitics, which chose the ports' reference pin without wires; with the parasitics first (as sign-off,
and as the hold session), it reads:

=============  ================================  =============================
mode, corner   setup                             hold
=============  ================================  =============================
func, SS       -16.1 ps, 36 failing              +20.2 ps
func, FF       +219.1 ps                         +9.4 ps
shift, SS      +41.4 ps (SDC first)              +20.2 ps (SDC first)
shift, FF      +481.6 ps (SDC first)             +4.7 ps (SDC first)
=============  ================================  =============================

The setup misses at SS are between registers (egress 0's data_arbiter.last[0] into data_high.write_data[40],
-16.1 ps; row 3's rd_alloc_ready into the port's conflict registers, -12.2 to -10.8 ps), none of them at a port.
They come from the second, fresh global route and the 249 buffers, which the slow corner did not see. The router
was started on this database: by the table above routed setup is on average 15 ps better than the global route's,
and the swaps after routing recover more. Whether that holds is read after routing below.

Placement did not overflow: global route 0 overflow in both sessions.

Tree: level balancing across the clock gates
--------------------------------------------

The tree stage was run again from r16's placement with clock_tree_synthesis -balance_levels, in a build folder of
its own. This OpenROAD reports the option as obsolete ([WARNING CTS-0132] -balance_levels is obsolete) and builds the
same tree: cts_tree.odb and cts.odb of both runs have the same md5 (39ff85af... for cts.odb), and the stage's
figures are equal (8,954 tree buffers, 8,970 hold cells in func, hold +5.5 ps at FF and setup -1.7 ps at SS on the
placement estimate). The tree is therefore compared with itself only; its figures on the placement estimate:
noc_clk port registers arrive at a mean of 427.8 ps at SS (largest offset 34.4 ps, limit 47.2 ps) and 257.6 ps at
FF (19.2 ps); SRAM clock pins 3 to 126 ps ahead of their registers' mean at SS; worst clock pin slew 75.9 ps over
the corners. No other balancing option of this tree builder was tried in this run.

Repeatable rebuilds
-------------------

Each stage was run twice from the same input, in another build folder, at its pinned thread count:

===============================  =========================================================================
stage                            result
===============================  =========================================================================
synthesis                        differs in every run: five runs (two in one folder, two with
                                 read_slang --threads 1, two with YOSYS_MAX_THREADS=1, one under
                                 setarch -R) gave five different synth.v files
floorplan, power grid            the same md5 from one netlist, in two folders
tree (from r16's placement)      the same md5 as r16's, in another folder
global route with repair         the same md5 in two runs (global_route_repair.odb), and the hold
                                 session the same in two runs
global and detailed placement    not run twice in this run
===============================  =========================================================================

Synthesis is the first stage that differs, and only in the names of nets. The five netlists have the same cells,
with the same names in the same order, the same cell types and the same number of cells of each type in each unit;
what differs is the number that Yosys gives each net that mapping made (g_egress[0].u_egress._12423_ in one run is
_10477_ in another). flow/canonical_nets.py renames those nets by their first use in the cell list and writes their
declarations in that order; the five netlists, r16's included, then have one md5 (7d8776e5...). So the structure
is the same in every run and only the order of net numbering varies, which the placer sees through the order in
which it reads the nets. YOSYS_MAX_THREADS=1, a single-threaded read_slang and a fixed address space did not remove
it, so its source in Yosys was not found. The floorplan and power grid built from the renamed netlist repeat
exactly. The renaming becomes part of synthesis at a later commit of this run (below); whether global placement
then repeats is not yet shown.

The router's time and memory
----------------------------

r16's router log (the same flow): pin access 5 minutes, after which the router held 1.2 GB; 2.8 GB after track
assignment. The memory then rises and falls within each pass, by the router's lines at each tenth of a pass: in the
first pass 21.6, 35.2, 14.0, 32.7, 5.3, 27.4, 43.7, 16.5, 39.6 and 3.6 GB; in the second 28.5, 46.7, 15.6, 39.2,
3.4, 28.8, 46.0, 16.0, 39.3 and 3.7 GB; in the third at most 32.5 GB. The 47.8 GB peak is therefore the workers of
one batch in the first two passes, which hold their memory until the batch ends, not the design or pin access. The
first pass left 60,410 violations, by type and layer:

==============  =====  =====  ======  =====  ======  =====  ======  =====  ====  ====  ====
type            M1     M2     V2      M3     V3      M4     V4      M5     V5    M6    other
==============  =====  =====  ======  =====  ======  =====  ======  =====  ====  ====  ====
eolKeepOut      0      15,192 0       2,151  0       1,705  0       165    0     18    0
Recheck         31     9,910  0       7,192  0       1,779  0       246    0     33    3
Short           0      5,306  249     1,844  53      870    73      294    12    132   7
Metal Spacing   277    1,492  0       4,463  0       1,343  0       426    0     32    4
EOL             0      2,512  0       634    0       373    0       36     0     5     0
CutSpcTbl       0      0      0       0      920     0      572     0      49    0     7
==============  =====  =====  ======  =====  ======  =====  ======  =====  ====  ====  ====

M2 holds 34,412 of them (57%), mostly end-of-line keep-out, and M3 16,284. After the second pass (8,011 left, the
router's report build/noc_slice/reports/route_drc.rpt-1.rpt), 1,774 name a power rail (VDD 917, VSS 857) as a
source, and by 25 um bins the densest holds 220 (2.7% of them, against 0.9% for an even spread): the violations
spread over the whole die rather than over the switch column or the SRAMs' edges. Their cause is therefore not a
local hot spot, and no fix of it was tried in this run.

Detailed routing
----------------

The router (flow/route.tcl, 12 threads, jemalloc) routed the repaired netlist to no violation in seven passes: 51
min / 61,428 left, 67 / 8,361, 33 / 268, 3 / 5, 0 / 1, 0 / 1, 1 / 0. The stage took 9,834 s (164 min) with pin
access, against r16's 10,763 s; peak 47.8 GB (router's own figure), with the swap file of flow/route_memory.sh.
Wire length 1,195,940 um, 1,761,236 vias. The first pass's violations by type and layer are those of r16 within 4%
(eolKeepOut on M2 15,678), so the repair's 1,118 cells changed neither the router's time nor its memory.

After routing: swaps only
-------------------------

Extraction 77 s. flow/eco_setup.tcl on the slow corner alone: routed setup at SS -12.2 ps on 4 endpoints (the global
route read -16.1 ps on 36), +10.1 ps after 156 R-to-L flavour swaps in one round (r16: 1,481 swaps from -53.9 ps); no
cell moved or changed its footprint, no cell inserted, wires and extraction kept. flow/eco_report.tcl, one corner
and mode a session, parasitics ahead of the SDC:

=============  =====================  =====================
mode, corner   setup                  hold
=============  =====================  =====================
func, SS       +10.1 ps, 0 failing    +29.2 ps
func, TT       +158.7 ps              +15.9 ps
func, FF       +220.7 ps              +2.9 ps, 0 failing
shift, SS      +95.6 ps               +36.5 ps
shift, FF      +510.7 ps              +6.8 ps
=============  =====================  =====================

This is the first routed base since r12 whose flow timing meets setup and hold at every corner and mode read. Hold
at FF in func kept 2.9 ps of the 9.4 ps that the global route read. The finish stage (fill, GDS) took 99 s.

Sign-off
--------

`signoff run signoff/noc_slice.toml -j 12 --record --out build/signoff/noc_slice` was started at 09:17 UTC on the
finished database (flow of commit 5c279e8). When this record was written (11:10 UTC) these checks had ended, all
passing: lock, design, bench, size, structure, coverage, equiv, mutants (survivors 91 and 100 as before), gatesim
(24 of 24), crossings, rtl, placement, lvs, power, drc, grid. The timing checks (parasitics, corners, slack,
clocks, electrical), routing, macros and ir had not ended, so r17 has no verdict yet, and runs/signoff.csv is not
brought up to date from this run.

The project's own checks on r17 (make -k, beside the sign-off run, 1,073 s): check-floorplan passes and its
damaged copy fails; check-cells passes (47.6% utilization, 0% SLVT) and its damaged copy fails; scan-sim flushes all
17 chains and reset-sim passes, and both damaged netlists fail. check-clock fails at TT on the tree stage's
placement estimate: clock pin slew 71.6 ps at g_egress[1]...header_input.out_data[33]_reg/CLK, over 60 ps (it passes
at SS and FF); the tree is r16's, and r12's routed tree read 59.5 ps in sign-off. It stays a listed miss until the
sign-off run's clocks check reads the routed tree.

Stage times and make signoff
----------------------------

From r16's tree: global route stage 1,071 s + 371 s + the report sessions, route 9,834 s, extraction and swaps 190
s, reports about 2 minutes, finish 99 s. `make signoff` now starts the sign-off run as soon as the final database
exists and runs the project's own checks beside it; its wall time from a clean checkout was not measured in this
run (a clean rebuild to routing took about four hours in r16, so about 5.5 to 6.5 hours are expected, over the
5-hour aim; the router holds most of it).

Sign-off, later checks (11:40 UTC)
----------------------------------

By 11:40 UTC the run had also ended: parasitics, macros and corners pass; slack passes 48 of its 49 items, and the
49th fails only because nothing fails under the pending row for hold at FF, which the check asks to remove: setup
and hold at every corner and mode pass in sign-off for the first time. Electrical fails 2 of 13 items: slew at SS in
func and shift, 6 pins over the 320 ps limit (worst g_row[2].u_port._11316_/A at 351.7 ps,
g_row[2].u_port.hdr_flit[59]_reg/SI at 348.6 ps). The global route stage repairs timing, not slew, so nets that its
buffers and resizing changed were not held to the limit; a repair_design pass on the global route is the fix for
the next attempt. Routing, clocks and ir had not ended, so there is still no verdict. signoff/pending loses the
hold row and gains the slew row.

CI: make ci through .ci/run on a clean clone of commit 3bddc7a with an empty HOME passed in 1,015 s (17 minutes),
beside this sign-off run.
