r11: a clean rebuild with port buffers and shift repair, routed in two passes
=============================================================================

This run rebuilt the base revision (RTL of a39952f) from synthesis in an empty build folder, with the flow of commit
78c33fd up to the routed ECO and that of e9bafbc for the finish stage, 8 threads up to global routing and 14 for the
router. It carries the fixes for four misses of r10's
sign-off run: 67 ports that met logic with no buffer, 47 loads of test_mode over the slew limit, a shift-mode
recovery miss of 4.19 ns on noc_rst_n and a shift-mode removal miss of 105 ps on the reset synchronizers.

Flow changes
------------

- Placement puts a BUFx4 at every port whose net reaches anything but a buffer or a tie cell, before repair_design,
  which then sizes it. On the synthesized netlist that is 2,468 ports. Where r10's port buffers came from, and why 67
  ports had none, was not traced further. Setup repair at placement and after the tree runs with
  -skip_buffer_removal, so the buffers stay, and the tree stage adds back any that a repair removed (none in this
  run).
- repair_design runs with test_mode freed from case analysis, as scan_en already was, so its die-wide net is
  buffered like any other.
- The shift SDC bounds noc_rst_n into the APB-side synchronizer of the noc_clk reset by one shift period from the
  pin (set_max_delay 10000 -ignore_clock_latency, with the hold check false as before). In test the pin itself clears
  that synchronizer, and its 4.5 ns input delay could never meet the 943 ps bound from all of noc_clk.
- The tree stage repairs hold in the shift mode, in a session of its own (flow/cts_shift.tcl). Loading the shift SDC
  after the func one in one session stopped with "s0_arvalid already has an input delay with a reference pin, which
  OpenSTA can't replace or unset". The stage's reports moved to a third session (flow/cts_report.tcl).
- Setup repair after the tree has a margin of 10 ps, and hold repair one of 15 ps (5 ps before), to leave room for
  what routing takes.

Placement and clock tree
------------------------

Synthesis took 196 s, global placement 1,569 s, the placement stage 217 s, the tree stage 664 s, its shift session
187 s and global routing 190 s.

=========================================  ==============  ==============
figure                                     r07             r11
=========================================  ==============  ==============
cells (placed)                             136,329         136,245
utilization (%)                            43.9            43.5
setup WNS at SS, placed (ps)               -53.2           -3.6
setup TNS at SS, placed (ns)               -1.62           -0.007
setup WNS at SS after the tree (ps)        -35.8           -9.7 (1 endpoint)
worst hold at FF after the tree (ps)       -25.0           +9.3
tree buffers                               9,571           9,611
hold repair cells (func)                   7,941           8,831
=========================================  ==============  ==============

The shift session found 4 endpoints inside their hold window, the worst the removal check of u_noc_reset's second
synchronizer stage at -92.9 ps, and placed 4 buffers:

    0 |       0 |       0 |            0 |    +0.0% | -92.947 | -188.896 | u_noc_reset.u_sync.second_stage_n_reg/SETN
    final |       0 |       4 |            0 |    +0.0% |  15.000 |   0.000 | g_row[2].u_port.ar_input.out_data[32]_reg/SI

The project's clock check (make check-clock) passed at all three corners, and failed as it should on its damaged
copy (a register pin at 1,237 ps, 912 ps off the port registers' mean, and a clock pin slew of 1,182 ps):

=================================================  =========  =========  =========
figure                                             SS         TT         FF
=================================================  =========  =========  =========
noc_clk mean arrival at registers (ps)             444.3      328.9      266.5
noc_clk arrival spread at registers (ps)           98.1       71.4       56.4
port registers, largest offset from mean (ps)      36.3       24.6       17.6
worst clock pin slew (ps)                                     57.2
SRAM pin less its registers, mean (ps)             -39.1      -27.2      -21.1
SRAM pin less its registers, worst (ps)            -120.0     -85.9      -67.2
=================================================  =========  =========  =========

Global routing left no overflow, with 22.7% of the resources used for 1.50 m of wire on 154,304 nets. On its
estimate setup stood at -71.4 ps at SS with 612 failing endpoints, and hold at +4.2 ps at FF.

Detailed routing and ECO
------------------------

The router ran on 14 threads with the 64 GB swap file. Pin access took 4 minutes. ROUTE_PASSES=1 was meant to stop
the router after its first pass, but -droute_end_iter names the last pass counted from 0, so two passes ran (fixed
since in commit d53fe90). The first took 53 minutes and left 59,638 violations, the second 77 minutes and left 8,556.
The router's memory peaked at 47.8 GB. The stage then stopped in its own report with "Ambiguous command name t",
after it had written the database and its violation table, which was not traced.

================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violation          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
short              0      209    9      291    1      88     0      4      1      2      0
metal spacing      118    188    0      1552   0      254    0      48     0      4      0
end of line        0      417    0      125    0      78     0      3      0      2      0
EOL keep-out       0      2076   0      375    0      317    0      18     0      12     0
cut spacing        0      0      0      0      210    0      85     0      16     0      2
recheck            11     1078   0      853    0      108    0      1      0      0      0
================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Wire length is 1,195,308 um, most of it on M3 (443,709 um), M4 and M2, with 1,765,124 vias. Against r10's one pass
(57,655 violations, 8,821 shorts) the second pass removed most of the violations, and the passes that work on
violations only have still not run.

The routed ECO (ECO_MOVES=vt_swap) swapped 1,154 cells from R to L in three rounds, with no wire changed:

    routed: setup -75.7 ps at ss, hold -0.6 ps at ff, 153 setup and 1 hold failures
    eco round 1: setup 3.5 ps at ss, hold -0.6 ps at ff, 0 setup and 1 hold failures
    eco round 2: setup 5.2 ps at ss, hold -0.6 ps at ff, 0 setup and 1 hold failures

The hold margin of 15 ps after the tree left one routed hold miss of 0.6 ps, against 290 endpoints and -26.2 ps in
r10. The finish stage filled the rows and wrote the GDS in under 2 minutes.

The first finish wrote a netlist in which every buffered output port looped through its buffer: placement had moved
each output port onto a new net behind its buffer, so the net that kept the port's name stayed with the logic, and
in Verilog that net is the port. The sign-off run that started on it failed equiv (1,128 of 1,146 outputs) and
structure (1,128 loops and fighting drivers) and was stopped. The finish stage now swaps the two net names before it
writes anything (commit e9bafbc), and the run was made again on the new finish. The database's connections did not
change.

The project's cell check (make check-cells) passed on the final database, with 47.7% utilization (limit 48%) and no
SLVT cell (10,030 L and 144,767 R cells), and failed as it should on a copy with 30% SLVT. The scan flush (make
scan-sim) passed all 17 chains of the final netlist and failed on a copy with one chain broken, and the four-state
reset test (make reset-sim) found no unknown control output and failed on a copy with one flop's reset cut
(s0_bvalid unknown). The scan flush needed a model of the L clock gate, which the ECO brings in. `make views` wrote the hand-off views
of the finished database (LEF, Liberty and SPEF at SS, TT and FF, the netlist, and an SDC for each mode) in five
sessions of 2 to 6 minutes.

Sign-off
--------

The sign-off command was run on the finished database in two parts, both with the configuration and sources of
commit e9bafbc and `--record`:

    signoff run signoff/noc_slice.toml -j 4 --record --only routing --out build/signoff/routing
    signoff run signoff/noc_slice.toml -j 10 --record --only <every other check> --out build/signoff/parts

The routing check read the die in 5 strips and ended in 46 minutes, against r10's run, where it had not ended after
two hours. A whole run (`-j 12 --record`) was started an hour later, with the shift SDC of commit 395b7c5 and the
pending list of these figures.

===========  =======  ==================================================================================  ========
check        outcome  figure                                                                              time (s)
===========  =======  ==================================================================================  ========
lock         pass     the limits file equals the locked one                                               0
design       pass     14 of 14                                                                            2
bench        pass     16 of 16 items                                                                      51
size         pass     134,369 cells                                                                       72
structure    pass     16 listed constant outputs, 64 listed unread inputs                                 92
coverage     pass     99.8% of lines and branches                                                         203
equiv        pass     final netlist equals the synthesized one, scan_en and test_mode at 0                301
crossings    pass     7 of 7                                                                              552
grid         pass     7 of 7                                                                              614
gatesim      pass     24 of 24                                                                            677
mutants      pass     29 of 30 and 18 of 20 (survivors 9, 91 and 100, runs/v04)                           805
lvs          fail     254 shorts; the other 6 items pass                                                  948
drc          fail     10 judged rules broken on 135 of 675 windows, 156 markers                           1,543
rtl          fail     7,294 of 38,998 registers and 40 of 2,044 SRAM inputs differ                        1,666
placement    pass     4 of 4                                                                              1,811
routing      fail     32 of 35 items fail, on the router's leftovers                                      2,761
macros       pass     7 of 7                                                                              2,949
electrical   fail     3 pins over the slew limit at SS in each mode (worst 343 ps); port buffers pass      3,523
parasitics   pass     3 of 3                                                                              3,531
corners      pass     11 of 11                                                                            3,537
slack        fail     43 of 50 items pass (below)                                                         3,540
power        pass     4 of 4                                                                              3,741
===========  =======  ==================================================================================  ========

Later in the second part, sdc (21 of 21) and constrained (19 of 19) passed at 12,092 s, and two checks failed:

    fail clocks slew/func/TT: 63.492 ps (at most 60), g_egress[1].u_egress.data_low.write_data[26]_reg/CLK;
      13 of 40249 pins over
    fail exceptions paths: 8 of 38 exceptions match no path in any mode: set_max_delay at
      constraints/noc_slice_shift.sdc:74, set_false_path at constraints/noc_slice_shift.sdc:78, set_max_delay at
      constraints/noc_slice_shift.sdc:85, set_false_path at constraints/noc_slice_shift.sdc:87, set_max_delay at
      constraints/noc_slice_shift.sdc:90 and 3 more

The early check passes the same shift SDC on the placed database, and the whole run below, on the SDC of 395b7c5,
passes the exceptions check. Antenna is not applicable (the kit has no antenna rules), and rebuilt and frozen have nothing listed. The
second part then ended with SIGNOFF FAIL (its own pending list was r10's), and wrote runs/signoff.csv. Goals passed,
levels, faults and record had nothing to judge, and ir failed:

    fail drop/VDD: 3.2329 % (at most 3), 22.6 mV at g_egress[0].u_egress.data_low.array (163.966, 168.144)
    fail drop/VSS: 3.2286 % (at most 3), 22.6 mV at g_egress[0].u_egress.data_low.array (163.966, 167.76)

The slack items of the first part:

    fail hold/func/FF: -0.000563 ns (at least 0), g_egress[1].u_egress.data_lane[126]_reg/QN to
      g_egress[1].u_egress.data_high.write_data[62]_reg/D; 1 of 82439 endpoints miss, by 0.000563 ns in all
    fail recovery/shift/SS: -3.8808 ns (at least 0), apb_rst_n to u_apb_bridge.u_noc_ready.second_stage_n_reg/SETN;
      6 of 50 endpoints miss, by 23.18 ns in all
    fail slew/func/SS: 3 pins over; worst g_egress[1].u_egress._29165_/A 0.3433 ns (at most 0.32),
      g_egress[1].u_egress.data_high.write_data[20]_reg/SI 0.3403 ns (at most 0.32)

Setup is met at every corner, the worst at SS +4.3 ps from s1_rready into row 1's reorder data register r_data[57].
Hold at FF misses by 0.6 ps on one endpoint in both modes and is met at SS and TT. Recovery in shift misses at all
three corners on the same 6 endpoints, from apb_rst_n into the APB bridge's synchronizers: the shift SDC bounded them
at 943 ps from all of apb_clk, and the pin's input delay is 4.5 ns. This is the noc_rst_n fault of r10 on the other
reset, missed when that one was fixed. Commit 395b7c5 bounds it by one shift period from the pin. An openroad session on
r11's final database with the corrected SDC read +5.18 ns there (SS, placement-estimated parasitics), and the whole
run's slack check, on that SDC, found no recovery or removal miss (46 of 48 items pass, the two hold items at FF
fail). The
removal misses of r10 are gone, as are the 67 bare ports and the test_mode slew. The remaining slew misses are three
pins on one net at SS.

LVS finds 254 shorts, down from 3,983, and one of them joins VDD and VSS with two clock nets. The DRC deck breaks 10
of its judged rules with 156 markers (595 on 18 rules in r10): M4.S.2 82, V4.S.1-2-3 25, M4.AUX.3 15, M4.S.1 14,
V5.S.1-2-3 8, M6.S.2 4, V3.S.2 4, M5.S.2 2, M2.S.6 1 and V6.S.1-2-3 1. The rtl check still cannot pair 1,472 RTL
registers and 1,324 registers of the final netlist (those with generated names, such as g_egress[0].u_egress._32552_),
and reports the 7,294 registers and 40 SRAM write-address inputs that depend on them as different. The equiv check,
which proves the final netlist against the synthesized one, passes. The check's list of points (rtl/points.txt in
its folder) shows where the pairing fails. Most unpaired RTL registers are words of two-dimensional arrays (tag_pred
260, tag_carry 240, hold_conflict 224), which Yosys maps from memories, and whose netlist names carry the two indices
the other way round: tag_pred holds 32 words of 5 bits, and the netlist names a flop tag_pred[3][10]_reg. Where both
indices fit either way, the names pair the wrong bits, which the check reports as 219 differing registers. Vectors
such as tag_alloc_onehot (128 bits) appear under the same names on both sides and still do not pair, which was not
traced further. The other 104 netlist registers have generated names.

Whole run
---------

A whole run, `signoff run signoff/noc_slice.toml -j 12 --record`, was then made on the finished database with the
configuration, sources and pending list of commit 9744087 (the shift SDC of 395b7c5), in 3 h 3 min. It ended:

    SIGNOFF OPEN noc_slice (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item stands in signoff/pending, with the figures of the two parts above: routing (3 of 35 items, 8,556
router markers), drc (10 rules, 156 markers), lvs (254 shorts), rtl (7,294 registers and 40 SRAM inputs), slack
(hold -0.6 ps at FF in both modes), electrical (3 slew pins at SS, 343 ps), clocks (13 pins at 63.5 ps at TT) and ir
(3.23% on each rail). Setup is met (+4.3 ps) and the shift recovery miss of the first part is gone. The exceptions
check passed all 3 items, so the 8 unmatched exceptions of the first part came with the SDC of e9bafbc. The run
rewrote runs/signoff.csv (setup_slack_ns now +0.004259). Lock passed against the locked limits, and the wall times
of its checks ranged from 2 s (design) to 10,968 s (routing, started late behind the timing audits).

The rtl check's unpaired registers were traced after this run (runs/r12): synthesis's memory passes reshaped the
arrays, so that tag_pred's 32 words of 5 bits came out as [0..3][0..39]. The netlist of r12, whose synthesis maps
them word by word, passes the check.

Not done
--------

- The router's passes that work on violations only, and with them the routing, LVS and DRC misses.
- A hold buffer for the 0.6 ps miss and a slew repair on one net, which need the router again.
- The clock slew at TT on 13 pins and the IR drop at the egress SRAMs.
