r12: register names, a denser M7 grid and routing margins
=========================================================

This run rebuilds the base revision (RTL of a39952f) from synthesis in an empty build folder with the flow of
commit 977da8b, 8 threads up to global routing and 12 for the router. It carries fixes for four misses of r11's
sign-off run (rtl, ir, electrical and clocks) and the router's pass order. The whole sign-off run on r11 ended while
this run was in the router, so no sign-off check has judged r12's layout yet.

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
- The shift SDC bounds the APB bridge's held and result registers only while the flow leaves scan_en free (commit
  d33137c). An OpenSTA session on r11's final netlist, with the shift SDC and scan_en held high, found no path from
  them to the other clock, and found paths for the reset-pin bounds. The first part of r11's sign-off run, on the
  SDC of e9bafbc, reported 8 shift exceptions that matched no path, the held and result bounds among them. The
  whole run, on the SDC of 395b7c5 with these bounds still in, passed the exceptions check.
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
netlist, after scan, repair and routing, has not been compared yet.

The early check on r11's placed database with the new shift SDC passed, with 26 exceptions (30 before). CI's run
of commit 977da8b passed it on its own placement.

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

Not done
--------

The router's first pass took 40 minutes and left 62,918 violations, and its second 61 minutes and left 9,014. At the
commit of this record it was in its third (schedule index 3, rerouting around violations only). The ECO, finish,
the project's own checks and the sign-off run on r12 have not been run. The leaf cluster change moved the worst clock pin slew estimate by 2.5 ps
only, and r11 gained 6.3 ps from that estimate to its routed figure, so the clocks check may still fail at TT.
