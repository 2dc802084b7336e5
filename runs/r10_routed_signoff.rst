r10: first routed base and first full sign-off run
==================================================

This run took r07's global-route database (RTL of commit a39952f, placed and clocked with the flow of commit
4342d1c) through one pass of detailed routing, finished it to GDS, and started the sign-off command on it whole. A
flavour-swap ECO on the same routed database then took setup at SS from -60.1 to -2.9 ps. The routed layout is
dirty: one routing pass leaves 57,655 router violations. The sign-off run had not ended when this record was
written, and five of its checks had failed.

Detailed routing
----------------

The router holds the results of every worker in a batch until the batch ends, and a batch is up to 1,024 workers of
7 x 7 global-route cells, about a quarter of this die. In r09 the fourth batch of the first pass outgrew the
machine's 47 GiB. This run gave the machine a 64 GB swap file (/var/cache/swapfile, made with fallocate, mkswap and
swapon, outside the repository) and ran the router on 14 threads, with ROUTE_DEADLINE set so that a second pass
would start only if it could end by 04:15:

    FLOW_BUILD_DIR=/var/cache/saharsa-noc/r10 ROUTE_THREADS=14 ROUTE_DEADLINE=1797826500 ROUTE_PASSES=3 \
      LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 openroad -no_init -exit flow/route.tcl

Pin access took 8 minutes and the first pass 116 minutes. The second pass was not started, since it would have ended
after the deadline, so the run equals ROUTE_PASSES=1. The pass reached its tenths at about the times of r09 on 8
threads up to the half, and up to 17% sooner after it (90% at 108 against 130 minutes), so threads beyond 8 gave
little here. The router printed a peak of 47.7 GB, its resident memory reached
48.9 GB, and at most 4 GB went to swap, at the ends of the third and fourth batches.

================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violation          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
short              0      5294   228    1824   57     881    96     324    15     102    0      0
metal spacing      249    1455   0      4429   0      1291   0      390    0      72     0      5
end of line        0      2499   0      681    0      315    0      37     0      8      0      5
EOL keep-out       0      14994  0      2134   0      1532   0      171    0      42     0      15
cut spacing        0      0      0      0      834    0      569    0      44     0      9      0
recheck            38     8828   0      6083   0      1730   0      347    0      28     0      0
================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

That is 57,655 in all, the router's own count at the end of the pass. The recheck markers are areas that the first
pass left for the next one to check. The stage's own table (reports/route_violations.txt) read 41,713, because the
router's report lists at most 10,000 markers of a type. Wire length is 1,201,870 um, most of it on M3 (446,909 um),
M4 and M2, with 1,814,500 vias. The later passes, which repair violations only, were never run.

Flavour-swap ECO
----------------

Extraction of the routed database (flow/extract.tcl, 3 minutes) gave setup at SS of -60.1 ps with 183 failing
endpoints, and hold at FF of -26.2 ps with 290. The first ECO used repair_timing with the VT-swap move only, and
crashed in the global router's database callback at its first swap (signal 11 in addDirtyNet), with or without
set_routing_layers before it. With an incremental global route opened first, it crashed in the global router's scan
of a power via. These sessions ran on jemalloc, as the stage then did, and a fourth one, with the swaps made by the
stage's own loop, wrote a database whose power wiring had lost 42,333 of its 181,538 DEF lines and whose bounding
box reached 1.1 m. On glibc's allocator the loop gave a clean database. repair_timing was not tried again on glibc's
allocator.

    eco: round 1 swapped 1700 cells
    eco round 1: setup -10.1 ps at ss, hold -26.2 ps at ff, 2 setup and 295 hold failures
    eco: round 2 swapped 63 cells
    eco round 2: setup 5.3 ps at ss, hold -26.2 ps at ff, 0 setup and 295 hold failures
    eco: 1763 cells swapped to another flavour, no wire changed

The kit's R and L cells differ only in their implant obstructions, so no wire moves, and the stage stops if any cell
is added, moved or changed beyond its flavour. Hold cannot be repaired this way, because it needs new cells and
therefore new wires, which the router's memory and time left out of this run. The figures above are the flow's own
timing on the router's extraction.

Finish
------

The finish stage filled the rows of the routed database with 1,136,684 filler cells and wrote a 325 MB GDS in 3
minutes, from the route (before the ECO) for the sign-off run below, and from the ECO for the timing run after it.

Full sign-off run
-----------------

The first full sign-off run was started on the finished route, before the ECO, with the configuration and sources of
commit 0aff30c:

    signoff run signoff/noc_slice.toml -j 12 --record --out build/signoff/noc_slice

The run had not ended when this record was written, because the routing check reads the die in strips of about 35 um,
one strip at a time, 20 to 40 minutes each, and had reached its fourth strip after two hours. So there is no verdict
yet and runs/signoff.csv was not written. The checks that had ended (times are from the start of the run):

===========  =======  ================================================================================  ========
check        outcome  figure                                                                            time (s)
===========  =======  ================================================================================  ========
lock         pass     the limits file equals the locked one                                             0
design       pass     14 of 14                                                                          3
bench        pass     16 of 16 items, with the bench of commit 0e6fb9a                                  71
size         pass     134,369 cells                                                                     90
structure    pass     16 listed constant outputs, 64 listed unread inputs                               133
coverage     pass     99.8% of lines and branches                                                       201
equiv        pass     final netlist equals the synthesized one, scan_en and test_mode at 0              391
crossings    pass     7 of 7                                                                            511
mutants      pass     29 of 30 and 18 of 20                                                             526
gatesim      pass     24 of 24                                                                          716
drc          fail     18 judged rules broken on 135 of 675 windows, 595 markers                         2,353
rtl          fail     7,296 of 39,061 registers and 40 of 2,044 SRAM inputs unproved                    2,604
lvs          fail     3,983 shorts; the other 6 items pass                                              3,173
placement    pass     4 of 4                                                                            5,069
electrical   fail     47 pins over the slew limit (worst 1.28 ns), 67 ports without a buffer            5,632
parasitics   pass     3 of 3                                                                            5,640
slack        fail     35 of 48 items pass (below)                                                       5,651
corners      pass     11 of 11                                                                          5,651
power        pass     4 of 4                                                                            5,980
===========  =======  ================================================================================  ========

Antenna is not applicable (the kit has no antenna rules), and rebuilt and frozen have nothing listed. The checks
that the run prints after these (macros, grid, routing, ir, clocks, sdc, constrained, exceptions, levels, goals,
faults and record) had printed nothing when this record was written. The sign-off command prints its checks in a
fixed order, so some of them may have ended behind the routing check.

Slack at the corners, before the ECO:

    fail setup/func/SS: -0.06009 ns (at least 0), g_egress[1].u_egress.g_data_lane[2].data_input.out_valid_reg/QN
      to g_egress[1].u_egress.data_high.write_data[56]_reg/D; 213 of 82463 endpoints miss, by 2.097 ns in all
    fail hold/func/FF: -0.018676 ns (at least 0), scan_in[2] to g_row[1].u_port.entry_hash[0][117]_reg/SI;
      192 of 82439 endpoints miss, by 0.618 ns in all
    fail recovery/shift/SS: -4.1851 ns (at least 0), noc_rst_n to u_apb_bridge.u_noc_running.second_stage_n_reg/SETN;
      8 of 50 endpoints miss, by 31.46 ns in all
    fail removal/shift/SS: -0.10516 ns (at least 0), noc_rst_n to u_noc_reset.u_sync.second_stage_n_reg/SETN;
      4 of 42 endpoints miss, by 0.253 ns in all

Hold also misses at SS and TT in both modes, by 12.9 and 16.7 ps on 1 and 7 endpoints. The setup figure agrees with
the flow's own -60.1 ps on the router's extraction. The shift-mode recovery miss comes from the constraints: the
shift SDC bounds the path from noc_clk to the APB-side synchronizer of the noc_clk reset at 943 ps, and that bound
also covers the noc_rst_n port, whose input delay in shift is 4.5 ns of the 10 ns period. The removal misses come
from noc_rst_n itself, which reaches the noc_clk reset synchronizers straight from its port, with a minimum input
delay of 0 in shift, about 105 ps ahead of their clock and their removal time; no hold buffer has been placed on it.
Every pin over the slew limit (47 at SS, worst 1.28 ns) is a load of the test_mode port, an input of the reset gates
in every row and egress. The flow's SDC holds test_mode at 0 by case analysis, and buffer_ports and repair_design
skip a net held so, which leaves this die-wide net without a buffer. The 67 ports that meet logic with no buffer
have not been traced.

The rtl check could not pair 1,260 registers of the final netlist with 1,440 RTL registers, and left every register
whose next state reads one of them unproved: 7,296 registers, and the 40 SRAM write-address inputs that they feed.
The unpaired registers of the netlist carry generated names (g_egress[0].u_egress._32552_ and on), and the
synthesized netlist holds 1,067 clock gates from Yosys's clockgate pass and 104 flops with such names. Syntheses of
noc_port and noc_egress alone, through Yosys's synth and the flow's register naming, kept the names of their arrays'
registers (4 and 28 flops without one), so the cause is not yet traced. The equiv check, which proves the final
netlist against the synthesized one, passes, so the layout keeps what synthesis made.

The DRC deck broke 18 of the rules it judges, with 595 markers on its 135 windows. The largest are M4 spacing and
bends (M4.S.2 160, M4.AUX.3 121, M4.S.1 112), spread across the die where the router's pass left them, then V4 (100
of V4.S.1-2-3), M5 and M6. The SRAM pin classes of r09 (M4.W.5 1,350 and GCUT.AUX.1 606) and the markers with no
rule name are gone now that the pins are routed. The 77,796 markers in the 18 rules that stock blocks also break
(via arrays under the grid, M1 and LIG spacing) are not judged.

Timing after the ECO
--------------------

The timing checks were run again on the finished ECO database, through a scratch copy of the configuration whose
[files] name that database and its GDS:

    signoff run build/r10eco.toml -j 6 --only parasitics,corners,slack,clocks,electrical --out build/signoff/r10eco

=====================================  ====================  ====================
figure (sign-off timing)               before the ECO        after the ECO
=====================================  ====================  ====================
setup at SS, func (ps)                 -60.1                 -2.9
setup endpoints failing                213                   3
hold at FF, func (ps)                  -18.7                 -18.2
hold endpoints failing at FF           192                   196
recovery at SS, shift (ns)             -4.19                 -4.18
slew, pins over the limit at SS        47                    47
=====================================  ====================  ====================

The three setup misses left are paths from input ports: m0_awready into a clock-gate enable of egress 0 (-2.9 ps),
and s0_rready into two data registers of row 0's reorder unit (-1.7 and -0.9 ps). The flow's own timing had read
+5.3 ps there. Parasitics, corners and the other items gave the same outcome as before the ECO.

Not done
--------

- The router's repair passes, and with them the shorts that LVS and the routing check count.
- Hold repair on the routed layout, and a second ECO for the shift-mode reset timing.
- A full sign-off run on the database after the ECO.
- The routing, clock, IR and remaining project checks of this run, which were still running when the record was
  written.


