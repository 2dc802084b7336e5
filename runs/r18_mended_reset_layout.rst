r18: the mended reset RTL, rebuilt from synthesis
=================================================

The RTL of commit 1f8ef12 clears the six pin-gate synchronizers from the noc_rst_n pin and ends an APB access cut
by a noc_clk reset without noc_clk. Both are netlist changes after RTL freeze, so the base is rebuilt from
synthesis. The machine was new and its cache empty, so no database of r17 was reused. The run adds two flow
changes:

- flow/global_route.tcl runs repair_design with a 15% slew and capacitance margin on the global route's parasitics,
  before its setup repair and after its hold repair. r17 met slew on the placement estimate with a 20% margin and
  still had 6 pins over the 320 ps limit at SS once routed (worst 351.7 ps).
- flow/place.tcl moves each gate synchronizer, its test_mode select and the buffers behind the select to the middle
  of the five AND gates that it feeds at the pins.

Stage scripts of commit ee53214, 8 threads. The SDC's reset comment was rewritten while global placement ran. The
change is a comment only, so the stamps of the floorplan and global placement stages were refreshed by hand
instead of rerunning them. The rest of the stages ran from their stamps.

Gate synchronizers
------------------

The first version of the move, on CI's placement (no timing-driven passes), found the five gates of each
synchronizer on the select's net. On the flow's global placement the timing-driven passes had buffered those nets,
so the select drove one or two buffers, and the move took the buffer's place mid-core for the gates' centre and
changed nothing. The move now follows the net past every single-input cell (commit ee53214).

=====================================  ===================  ===================  ======
synchronizer                           global placement     moved to             cells
=====================================  ===================  ===================  ======
g_row_reset[0].u_west_gate             (42.2, 136.4) um     (11.3, 233.9) um     5
g_row_reset[1].u_west_gate             (42.1, 136.5)        (20.3, 172.9)        4
g_row_reset[2].u_west_gate             (42.4, 135.8)        (13.2, 99.6)         4
g_row_reset[3].u_west_gate             (42.1, 136.0)        (3.6, 36.0)          5
g_egress_reset[0].u_east_gate          (67.9, 136.0)        (229.6, 165.0)       5
g_egress_reset[1].u_east_gate          (68.8, 135.8)        (223.4, 100.2)       5
=====================================  ===================  ===================  ======

(second-stage flop before the move; cells moved are the two flops, the select and its buffers.)

make check-reset-paths on the placed database, placement estimate:

=====  ======  ==========  ==============  =========================================
mode   corner  worst pin   delay (ps)      slack (ps)
=====  ======  ==========  ==============  =========================================
func   SS      m1_rready   748.2           194.8 against 943; -275.2 against 473
func   TT      m1_rready   555.0           388.0; -82.0 against 473
func   FF      m1_rready   439.9           503.1; +33.1 against 473
shift  SS      m1_rready   747.6           222.4
shift  TT      m1_rready   545.8           424.2
shift  FF      m1_rready   426.8           543.2
=====  ======  ==========  ==============  =========================================

The 473 ps figure is one period less m1_rready's output delay, the stricter reading of the bound, which the check
prints and does not enforce. CI's placement of the same RTL reads 688.8 ps at SS (s2_rvalid).

Stages
------

==================  ========  ==================================================================================
stage               time (s)  result
==================  ========  ==================================================================================
synthesis           404       133,192 cells
floorplan, grid     184
global placement    1,483
placement           218       43.5%, setup WNS -4.2 ps at SS (3 endpoints), hold +29.2 ps, no slew or cap failure
tree                1,077     8,907 buffers; setup -11.3 ps at SS (3 endpoints), hold -5.3 ps at FF (2 endpoints)
global route        1,318     0 overflow; 750 cells of repair; setup +4.7 ps at SS, hold +11.6 ps at FF in its sessions
route               9,094     0 violations after five passes
swaps, finish       287       256 flavour swaps; setup +10.3 ps at SS, hold +3.5 ps at FF
==================  ========  ==================================================================================

The tree's figures are on the placement estimate (flow/cts_report.tcl). make check-clock at TT on the tree fails on
one pin: clock pin slew 68.5 ps at g_egress[1].u_egress.g_header_lane[1].header_input.out_data[52]_reg/CLK against
60 ps. The routed tree decides it.

Global route
------------

From build/noc_slice/reports/route_global_summary.txt (both corners loaded, func mode):

==============================  ==============  ==============  ============  =============
step                            setup at SS     setup failing   hold at FF    hold failing
==============================  ==============  ==============  ============  =============
global route                    -41.7 ps        474             -13.7 ps      51
slew repair                     -41.7           474             -13.7         51
setup repair                    +5.0            0               -13.7         51
hold repair                     +5.0            0               +12.0         0
legalised, rerouted             +4.7            0               +11.3         0
==============================  ==============  ==============  ============  =============

The first slew repair found 6 slew violations on the global route's parasitics and inserted 12 buffers on 6 nets.
The second, after the hold repair, found none. Setup repair added 127 cells and hold repair 496. The hold session
with the fast corner alone (flow/global_route_hold.tcl) read -9.8 ps on 11 endpoints and added 115 buffers, to
+11.6 ps. The report sessions, one corner and mode each with the parasitics read first:

=====  ======  ===================================  ==============
mode   corner  setup                                hold
=====  ======  ===================================  ==============
func   SS      -15.2 ps, 64 endpoints               +18.4 ps
func   FF      +214.3 ps                            +11.6 ps
shift  SS      +176.3 ps                            +18.4 ps
shift  FF      +544.1 ps                            +11.6 ps
=====  ======  ===================================  ==============

r17 read -16.1 ps on 36 endpoints in the same session and came out of routing at -12.2 ps on 4 endpoints, which
the flavour swaps after routing closed. The detailed router started at 06:32 UTC on 12 threads.

Routing, swaps and finish
-------------------------

The router reached no violation in five passes (61,298, 8,846, 166, 1, 0) in 9,094 s, peak 47.8 GB, beside CI and
the final revision's placement. On the routed extraction setup read -12.7 ps at SS on 12 endpoints; one round of
flavour swaps (256 cells, no cell moved or resized) took it to +10.3 ps. The ECO's report sessions (flow
extraction, parasitics before the SDC):

=====  ======  ==============  ==============
mode   corner  setup           hold
=====  ======  ==============  ==============
func   SS      +10.3 ps        +24.6 ps
func   TT      +150.7 ps       +15.7 ps
func   FF      +227.0 ps       +3.5 ps
shift  SS      +213.5 ps       +32.7 ps
shift  FF      +558.0 ps       +5.9 ps
=====  ======  ==============  ==============

Slew at SS on the routed extraction, read in a session of its own (report_check_types -max_slew on eco.odb and
eco.spef, not the sign-off command): 6 pins over 320 ps in each mode, worst place9838/A at 360.4 ps, then
g_egress[1].u_egress.sram_write_strb[2]_reg/QN and the SI pin it drives at 356.8 ps, and a net in row 2's switch
(cross_out_hdr_flit[30]_reg/QN) at 327.2 to 331.2 ps. No capacitance violation. The global route's slew repair
did not hold on these nets, so the slew failure of r17 is still open, on different nets.

make signoff-reset-paths on final.odb with its extraction: func SS 780.8 ps at s2_awready (slack 162.2 ps; -285.7
ps at m1_rready against the period less its output delay), TT 547.9 ps, FF 415.8 ps; shift SS 756.5 ps at
s0_awready (slack 213.5 ps). Every one of the 31 pins has its path at every corner and mode.

Final revision placement (f02)
------------------------------

The final revision of the mended RTL was placed by the same stage scripts in build/noc_slice_final, beside the
base's router, from the synthesis that CI's flow made of it (135,272 cells; the stamps matched). Global placement
took 1,456 s and placement 165 s. Placement: 43.9%, setup WNS -7.5 ps at SS on 12 endpoints, hold +28.1 ps, no slew
or capacitance failure. make final-check-floorplan passes (40,444 noc_clk scan flops in chains of 2,527 and 2,528,
59 on apb_clk). make final-check-reset-paths at SS: func 793.0 ps at s3_rvalid (slack 150.0 ps; -253.7 ps at
m0_awvalid against the period less its output delay), shift 762.2 ps at m0_awvalid (slack 207.8 ps).

Not done in this run
--------------------

- The project's other checks on the routed database (check-clock, check-cells, scan-sim, reset-sim, clock-groups)
  and the hand-off views were not run.
- No sign-off run of the mended RTL.
- The final revision of the mended RTL is placed (f02) and not routed.
