r12: register names, a denser M7 grid and routing margins
=========================================================

This run rebuilds the base revision (RTL of a39952f) from synthesis in an empty build folder with the flow of
commit 977da8b up to the routed ECO and that of 8cb1696 for the finish, 8 threads up to global routing and 12 for
the router. It carries fixes for four misses of r11's sign-off run (rtl, ir, electrical and clocks) and the router's
pass order.

Flow changes
------------

- Synthesis runs memory_collect and memory_map before synth (commit 5e35b73). Left to synth, memory sharing and
  widening reshaped arrays such as tag_pred, 32 words of 5 bits, whose flops r11 named [0..3][0..39]. The rtl check
  then found 1,472 RTL registers without a partner and 7,294 of 38,998 registers differing. The flops now take the
  word and bit of their array (tag_pred[20][3]_reg).
- Sixteen registers that carry the port field of flits from one row are replaced by synthesis with the port's
  constant index. They are listed under [[retimed]] in signoff/noc_slice.toml.
- The M7 straps stand at 10.8 um, half the mesh's pitch (commit 8999b45). r11's router put 4,650 um of signal wire
  on M7.
- repair_design at placement keeps 20% of slew and capacitance for routing, and the tree's leaf clusters hold at
  most 20 sinks within 40 um (commit 977da8b).
- The shift SDC bounded the APB bridge's held and result registers only while the flow leaves scan_en free (commit
  d33137c). An OpenSTA session on r11's final netlist had found no path for them with scan_en held, and the first
  part of r11's sign-off run, on the SDC of e9bafbc, had reported them among 8 exceptions that matched no path. The
  whole r11 run, with the bounds in, passed the exceptions check, and r12's sign-off run below found the paths in
  shift mode: the scan flops keep their D checks with scan_en held. Commit 8aec570 restores the SDC of 395b7c5. The
  flow read the bounds in both versions, since it sets flow_scan_enable_free wherever it reads the shift SDC.
- The router runs the passes of its schedule chosen by ROUTE_STEPS, here 0 1 3 4 5 6 7 8 9. r11's second pass left
  8,556 violations, mostly on M2 and M3, and the third reroutes every net again.

A hold margin of 20 ps after the tree was tried first. Its hold buffers on the s3_rready paths took their setup to
-29.9 ps at SS (13,452 hold buffers, against 8,831 in r11), so the margin stays at 15 ps and the tree stage was run
again.

Checks before routing
---------------------

The rtl check (`signoff run --only rtl` with a configuration whose database was r12's floorplan) passed all 7 items
on the synthesized netlist, with 81 of 123,672 compare points left to 20,000 random cycles:

    PASS  rtl          7 of 7 items passed, 817 s
            note: not a full proof: 81 of 123672 compare points rest on 20000 random cycles (g_egress[0].u_egress.data_lane[300], ...)

Without the [[retimed]] entry the same run failed 26 registers downstream of the 16 constant ones. The final
netlist passed too, in the sign-off run below.

The early check on r11's placed database with the shift SDC of d33137c passed, with 26 exceptions (30 before), as
did CI's run of commit 977da8b on its own placement. That SDC has since been reverted (above).

The grid was judged by an own analysis at placement, outside sign-off: analyze_power_grid at TT, an input activity
of 0.1, 1.5 mW for each SRAM and the M9 pins as sources. It read 3.31% on VDD and 3.33% on VSS on r11's placed
database (sign-off read 3.23% on r11's routed one), and 2.18% and 2.15% on r12's.

=========================================  ==============  ==============
figure                                     r11             r12
=========================================  ==============  ==============
cells (synthesized)                        134,369         133,226
cells (placed)                             136,245         134,941
utilization (%)                            43.5            43.4
setup WNS at SS, placed (ps)               -3.6            -4.0
setup TNS at SS, placed (ps)               -7.3            -14.1
setup WNS at SS after the tree (ps)        -9.7            -6.6
worst hold at FF after the tree (ps)       +9.3            +11.0
tree buffers                               9,611           8,922
hold repair cells (func)                   8,831           8,161
worst clock pin slew at TT, estimate (ps)  59.9            57.4
global route overflow                      0               0
setup WNS at SS, global route (ps)         -71.4           -58.0
worst hold at FF, global route (ps)        +4.2            -6.3 (3 endpoints)
router pass 1 (min, violations)            53, 59,638      40, 62,918
router pass 2 (min, violations)            77, 8,556       61, 9,014
=========================================  ==============  ==============

The tree's largest port register offset from the mean arrival is 33.1 ps at SS and 18.4 ps at FF (limit 47.2 ps).
The SRAM clock pins still arrive 8.6 to 121.6 ps (44.5 ps on average) before their registers' mean at SS.

Routing, ECO and finish
-----------------------

The router ran on 12 threads with the 64 GB swap file and peaked at 45.7 GB. With ROUTE_STEPS 0 1 3 4 5 6 7 8 9 the
passes after the second rerouted only around violations, and the sixth left none:

======  =========  ==========
pass    minutes    violations
======  =========  ==========
1       40         62,918
2       61         9,014
3       29         233
4       2          1
5       0          1
6       0          0
======  =========  ==========

The stage took 140 minutes in all, pin access included. Wire length is 1,197,981 um (M3 446,508, M2 232,346, M7
5,756), with 1,756,262 vias. The flow's timing on the router's extraction read -59.1 ps of setup at SS and -8.4 ps
of hold at FF (188 and 15 failing endpoints). The ECO (ECO_MOVES=vt_swap) swapped 1,334 cells from R to L in two
rounds, with no wire changed, and ended at +5.6 ps of setup with 22 hold failures at FF. Most are scan paths (the
worst -8.4 ps, into the SI pin of egress 0's data skid buffer held_data[115]), and some are functional (-5.0 ps from
row 1's hdr_flit[49] into egress 0's header_input.out_data[49]). Hold is not repaired after routing, since a buffer
needs the router again.

The first finish stopped on apb_pslverr, whose logic-side net a repair had renamed apb_pslverr9059, so no net held
the port's name for the output-port swap of e9bafbc. The finish stage now renames the buffer's net alone in that case
(commit 8cb1696), and r12 then finished to GDS.

Sign-off
--------

A whole sign-off run (`signoff run signoff/noc_slice.toml -j 12 --record`) was started on the finished database from a
clone of commit 8cb1696, with the pending list of that commit, which still held r11's rows. It had not ended at the
commit of this record. These checks had ended:

===========  =======  ==================================================================================  ========
check        status   items                                                                               seconds
===========  =======  ==================================================================================  ========
lock         pass     2 of 2                                                                              0
design       pass     14 of 14                                                                            1
bench        pass     16 of 16                                                                            34
size         pass     2 of 2                                                                              48
structure    pass     7 of 7                                                                              68
coverage     pass     3 of 3                                                                              130
equiv        pass     6 of 6                                                                              161
crossings    pass     7 of 7                                                                              267
gatesim      pass     24 of 24, with the longer test=qos of runs/v05                                      452
mutants      pass     2 of 2, survivors 9, 91 and 100 as before                                           524
lvs          fail     7 of 8: nothing fails under r11's shorts row                                        880
placement    pass     4 of 4                                                                              902
drc          fail     3 of 4: nothing fails under r11's row                                               903
rtl          fail     7 of 9: nothing fails under r11's two rows; 80 of 123,672 points on random cycles   1,220
grid         pass     7 of 7                                                                              2,205
macros       pass     7 of 7                                                                              2,303
electrical   fail     13 of 14: nothing fails under r11's slew row                                        2,828
parasitics   pass     3 of 3                                                                              2,830
slack        fail     43 of 48 (below)                                                                    2,835
corners      pass     11 of 11                                                                            2,835
===========  =======  ==================================================================================  ========

    fail setup/func/SS: -0.003064 ns (at least 0), m0_rvalid to g_egress[0].u_egress._32411_/ENA; 3 of 82167
      endpoints miss, by 0.005291 ns in all
    fail hold/shift/SS: -0.21524 ns (at least 0), u_apb_bridge.held_addr[8]_reg/QN to
      u_apb_bridge.access_addr[8]_reg/D; 19 of 82134 endpoints miss, by 3.97 ns in all
    fail hold/func/FF: -0.008385 ns (at least 0), g_egress[0].u_egress.g_data_lane[2].data_skid_buffer.held_data[125]_reg/QN
      to g_egress[0].u_egress.g_data_lane[2].data_skid_buffer.held_data[115]_reg/SI; 22 of 82143 endpoints miss
    fail hold/shift/FF: -0.15004 ns (at least 0), u_apb_bridge.held_addr[8]_reg/QN to u_apb_bridge.access_addr[8]_reg/D;
      41 of 82134 endpoints miss

Hold in shift also failed at TT (-174 ps, the same path). The shift hold misses come from the SDC of d33137c. The
rows for lvs, drc, rtl and electrical were removed from signoff/pending, and rows for the setup and hold misses
added. A second run, `--only routing,ir,clocks`, was started beside it to reach those checks sooner.

The project's own checks on r12's final database all passed: the clock check on its tree (port registers 45.0 ps
off their mean at SS, 32.5 at TT and 24.7 at FF against 47.2; clock pin slew 51.6 ps at TT), the cell check (47.3%
utilization, no SLVT cell), the four-state reset test and the scan flush of all 17 chains. Their damaged-copy
targets were not run again.

Not done
--------

The whole sign-off run had not reached routing, clocks, exceptions, power and ir, and it judged shift mode on the
SDC of d33137c. A whole run on the SDC of 8aec570 is needed for r12's verdict. The hold misses at FF and the setup
miss at SS need a routed ECO that can insert and resize cells, which means running the router again.
