f04: the final revision's hold at FF by flavour swaps in the clock tree, and its sign-off run
===========================================================================================

f03 (runs/f03) met setup at every corner after the eco stage, but missed hold at FF in func by 5.6, 2.9 and 1.7 ps
on three paths in row 3's port. Every cell on their data paths was already R, so the setup ECO's kind of swap had
nothing to slow. This run adds a second swap step to the eco stage, in the clock tree, and reruns the eco and finish
stages of the final revision on f03's routed database (route.odb and its extraction unchanged), then makes the
final revision's sign-off run and its project checks.

The clock swaps
---------------

The three paths launch from registers on the leaf clkbuf_3_3__f_g_row[3].u_port.n104415_ and are captured on
clkbuf_2_0__f_g_row[3].u_port.n104487_, behind two different clock gates of row 3's port; the capture clock arrived
85 ps after the launch clock at FF. The tree's buffers are BUFx12f in L, and its clock gates ICGx1 in R. Taken from
L to R, a buffer on the launch branch delays the launch; taken from R to L, a gate on the capture branch hastens the
capture. The twins differ in their implant obstructions alone, so no pin moves and no wire changes.

flow/eco_clock.tcl does this in two sessions of one corner each. At SS it writes each register's and macro's setup
slack through its outputs and through its data inputs (reports/eco_clock_setup.txt, 40,567 cells). At FF in func
it takes the endpoints within 3 ps of failing hold, worst first, and tries the clock cells of each path's launch and
capture branches below their shared point, nearest the registers first and alternating between the sides. A cell is
tried only where every register and macro below it has 30 ps of setup slack at SS on the side that the swap makes
later, and a swap is kept only where it lowers the sum of the endpoints' shortfalls against the 3 ps margin.

From build/noc_slice_final/logs/eco_clock.log and reports/eco_clock_swaps.txt:

========================================  ==============  =====  =========================================
cell                                      swap            sinks  for endpoint
========================================  ==============  =====  =========================================
clkbuf_3_3__f_g_row[3].u_port.n104415_    BUFx12f L to R  12     g_row[3].u_port.hdr_flit[68]_reg/D
clkbuf_0_g_row[3].u_port.n104415_         BUFx12f L to R  71     g_row[3].u_port.hdr_flit[80]_reg/D
clkbuf_3_3__f_g_row[2].u_port.n85494_     BUFx12f L to R  10     g_row[2].u_port.hdr_flit[55]_reg/D
clkbuf_3_1__f_g_row[2].u_port.n85494_     BUFx12f L to R  11     g_row[2].u_port.hdr_flit[64]_reg/D
clkbuf_1_1__f_g_row[2].u_reorder.n98390_  BUFx12f L to R  7      g_row[2].u_reorder.tag_pred[19][4]_reg/SI
clkbuf_3_0__f_g_row[2].u_port.n85494_     BUFx12f L to R  8      g_row[2].u_port.hdr_flit[63]_reg/D
g_row[3].u_port._14136_                   ICGx1 R to L    51     g_row[3].u_port.hdr_flit[68]_reg/D
clkbuf_0_g_row[2].u_port.n85494_          BUFx12f L to R  71     g_row[2].u_port.hdr_flit[55]_reg/D
========================================  ==============  =====  =========================================

Hold at FF in func went from -5.6 ps (3 failures, 8 endpoints under the margin) to +0.3 ps after the first round's
six swaps and +3.3 ps after the second round's two, with no endpoint under the margin. The session took 117 s.

Each swap's change of its cell's output arrival, in sessions of their own on eco_setup.odb with the flow's
extraction (/tmp scripts, not kept): at SS +5.4 to +10.0 ps for the buffers and -7.6 ps for the gate; at FF +1.9 to
+3.9 ps and -2.7 ps. The comment in flow/eco_clock.tcl that sets the 30 ps guard quotes the 10.0 ps.

On the base's eco_setup.odb (r18c) the same two sessions, run in a scratch folder, found no endpoint under the
margin (hold +3.5 ps at FF) and swapped nothing, so the base's eco result is unchanged by the step. The base's eco
stamp was written by hand for the longer input list; the final revision's stamp was written by hand again after a
change to that comment alone.

The eco stage of the final revision, rerun by `make final-finish` (extraction 91 s, setup swaps 135 s, the two clock
sessions 116 and 117 s, then the five report sessions and finish, 101 s); the setup swaps repeat f03's (347 for
setup, 2 for slew). The report sessions on the flow's extraction:

=====  ======  ==============  ==============
mode   corner  setup           hold
=====  ======  ==============  ==============
func   SS      +10.3 ps        +21.4 ps
func   TT      +155.4 ps       +13.3 ps
func   FF      +227.7 ps       +3.3 ps
shift  SS      +147.8 ps       +31.2 ps
shift  FF      +517.5 ps       +6.5 ps
=====  ======  ==============  ==============

Sign-off run
------------

`signoff run signoff/noc_slice_final.toml -j 8 --out build/signoff/noc_slice_final` (no --record: runs/signoff.csv
holds the base's figures), started at 21:45 UTC on the finished database, side by side with the base's run r18d on
6 jobs and with the project checks below.

It ended after 13,162 s (the routing check, last) at 01:25 UTC:

    SIGNOFF FAIL noc_slice_final (not signed off): 28 passed; failed: clocks, record; not applicable: antenna,
      rebuilt, levels, faults

=============  ======  =========================================================================================
check          result  items and figures
=============  ======  =========================================================================================
lock, design   pass    1 and 14 items
bench          pass    16 items
coverage       pass    3 items
size           pass    2 items
structure      pass    7 items
equiv          pass    1,146 outputs, 40,553 registers and 2,044 macro inputs proved (scan_en, test_mode 0)
frozen         pass    4 items: outline, ports and pins against the base's floorplan
rtl            pass    7 items
mutants        pass    2 items
gatesim        pass    24 of 24
crossings      pass    7 items
placement      pass    utilisation 47.92%, die 66,339 um2, cell area 26,917 um2
grid, macros   pass    7 and 7 items
drc            pass    258 rules, 0 violations (90,092 markers in rules that stock blocks break, not judged)
lvs            pass    no short, no open of 154,934 nets, every port labelled
routing        pass    0 violations, 0 opens, 0 shorts, no net above M7, 1,212,078 um of wire, 1,777,748 vias
parasitics     pass    3 items
corners        pass    11 items
slack          pass    48 of 48: setup +10.3 ps at SS, +155.4 at TT, +227.7 at FF (func); hold +21.4, +13.3,
                       +3.3 ps; shift setup +147.8, +381.5, +517.5 ps, hold as func; recovery and removal met
                       (removal +18.8 ps at FF in shift, apb_rst_n into u_apb_reset)
electrical     pass    13 items; worst slew 276.8 ps at SS (at most 320 ps)
power          pass    144.5 mW at TT (macros 103.0 mW, clock 18.6 mW, leakage 1.9 mW)
ir             pass    2.16% on VDD, 2.14% on VSS (at most 3%), worst at egress 0's data_low SRAM
exceptions     pass    3 items
constrained    pass    19 items
sdc            pass    21 items
goals          pass    9 items
clocks         fail    13 of 16: slew/func/TT and slew/shift/TT, 73.2 ps (at most 60) at
                       g_row[1].u_reorder.high_bank.write_data[11]_reg/CLK, 21 of 40,553 pins, under the pending
                       row; port_skew/func/SS/noc_clk, 51.5 ps (at most 47.15 ps), g_row[0].u_port.w_skid.
                       held_data[132]_reg/CLK at 354.9 ps against a mean of 406.4 ps, 23 of 3,749 port registers,
                       under no row; TT 40.3 ps and FF 34.2 ps pass
record         fail    runs/signoff.csv has no row for noc_slice_final, since the run was made without --record
=============  ======  =========================================================================================

Clock latency 406.4 ps, clock skew 112.0 ps. The worst setup path is g_row[1].u_reorder.current_onehot[10] to
rd_alloc_slot[1]; the worst hold at FF equals the flow's, +3.3 ps.

After the run, signoff/pending gained the rows noc_slice_final:clocks:port_skew/func/SS/noc_clk, with these figures,
and noc_slice_final:record. The project's clock check (scripts/check_clock.tcl) on the flow's extraction reads the
same register 39.7 ps early (365.6 against a mean of 405.3 ps) and the spread 41.3 ps at most, on f03 and on f04
alike, so the swaps did not move it, and that check does not stand in for sign-off's item. The record miss needs the
next whole run of the final revision with --record.

signoff/pending gained the row noc_slice_final:clocks:slew/*/TT before the run's clocks check had ended. Its figures
came first from the project's clock check on f03's routed database with the flow's extraction, which f04's swaps do
not change (the two leaves below are not under any swapped cell), and were read again on f04 (below).

The two slow leaves
-------------------

On f04 at TT with the flow's extraction, 21 register clock pins read over 55 ps, all on two leaf nets:

- clknet_4_9__leaf_g_row[1].u_reorder.n77165_: 13 registers of row 1's reorder high_bank.write_data at x 89 to 95
  um, y 158 to 163 um, 67.3 to 73.2 ps; the driver clkbuf_4_9__f_g_row[1].u_reorder.n77165_ (BUFx12f, L) stands
  at (114.2, 173.6) um, east of row 1's low_bank SRAM (x 104.6 to 113.0 um, y 151.2 to 184.8 um).
- clknet_2_3_0_g_egress[1].u_egress.n36444_: 8 registers of egress 1's header_input.out_data at x 183 to 187 um,
  69.1 to 71.2 ps; the driver clkbuf_2_3_0_g_egress[1].u_egress.n36444_ (BUFx12f, L) stands at (126.4, 105.6) um,
  west of egress 1's data_high, data_low and strobe SRAMs (x 137.4 to 181.5 um, y 84.2 to 117.8 um).

Counting the distance from each clock net's driver to the centre of its loads on the finished databases (an odb
session, not kept), 16 of the 4,434 clock nets that drive registers on f04 have it 30 um or more (60.9 um at most),
and 9 of 4,415 on r18c (47.3 um at most); nearly all are in the egress and reorder units beside the SRAMs. Only the
nets among them that cross an SRAM miss the slew limit.

Project checks
--------------

`make -k` of the final revision's views and check targets, and check-revisions, beside the sign-off runs:

- final-views: LEF, Liberty and SPEF at SS, TT and FF (one session a corner), netlist and SDC for each mode,
  written.
- final-check-floorplan passes on the placed database (43.9%), and its damaged copy's 11 faults are all named.
- final-check-cells passes on final.odb: 47.9% of the core (limit 48%), 0.0% SLVT; its bad copy fails at 30.0% SLVT.
- final-check-clock on the tree stage's estimate fails at SS (g_row[0].u_port.entry_hash[1][48]_reg 49.7 ps off
  the port registers' mean, over 47.2 ps) and at TT (clock pin slew 70.8 ps at
  g_egress[1].u_egress.g_header_lane[0].header_input.out_data[51]_reg/CLK), and passes at FF; its bad copy fails.
  On final.odb with final.spef (the flow's extraction of f04) it passes at SS (41.3 ps off the mean) and FF (27.6
  ps) and fails at TT (clock pin slew 73.2 ps at g_row[1].u_reorder.high_bank.write_data[11]_reg/CLK).
- final-scan-sim flushes all 17 chains of f04's netlist with no mismatch; the broken netlist fails (999 flops
  outside every chain).
- final-reset-sim passes; the netlist with a cut reset fails (s0_bvalid unknown after reset).
- final-signoff-reset-paths on final.odb and final.spef, 31 of 31 paths at every corner and mode: func SS 827.9 ps
  at s3_rvalid (slack 115.1 ps against 943 ps; 294.6 ps over the period less the output delay at m0_awvalid), TT
  592.8 ps, FF 456.6 ps; shift SS 822.2 ps, TT 588.5 ps, FF 452.5 ps at m0_awvalid. The damaged copy fails.
- check-revisions passes: 14 macros and 2,592 pin shapes, outline and core equal to the base's final database;
  check-revisions-bad fails on a moved SRAM.
