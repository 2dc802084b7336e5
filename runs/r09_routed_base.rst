r09: setup repair at placement, and the router out of memory
=============================================================

This run repaired setup at placement on r07's global placement, and took r07's global-route database (RTL of commit
a39952f, placed and clocked with the flow of commit 4342d1c) into detailed routing. The router ran out of the
machine's memory in the last tenth of its first pass, so there is still no routed database, GDS or full sign-off
run. The finish stage and parts of the sign-off command were tried on the global-route database instead.

Setup repair at placement
-------------------------

The place stage had repaired only slew, capacitance and fanout, and its setup WNS over three builds of one RTL lay
between -39.2 and -64.6 ps (r06 to r08), against the placement bar of -47 ps. The stage now runs repair_timing
-setup after that repair. Rerun on r07's global placement, with the place stage of commit c374e93 on 4 threads, it
repaired 98 failing endpoints with 6 buffers and 18 resized cells (17 of them swapped to LVT), and the legal
placement came to:

=========================================  ==============  ==============
figure                                     r07             r09a
=========================================  ==============  ==============
setup WNS at SS, ideal clocks (ps)         -53.2           -2.9
setup TNS at SS (ps)                       -1,620          -3.0
failing endpoints                          110             2
worst hold at FF (ps)                      -5.0            -5.0
utilization (%)                            43.9            43.9
=========================================  ==============  ==============

The remaining misses are egress 0's data lane into the SRAM write data (-2.9 ps) and egress 1's data lane into a
write strobe (-0.1 ps). The port's conflict flag is at +2.8 ps. This database was not taken further. The routing
attempts below used r07's database, placed before the change.

Detailed routing
----------------

A first attempt with the router's default schedule was stopped past 80% of its first pass, 100 minutes in, once
the router's own schedule showed that it could not end in the working day. Its first three passes each rip up and
reroute every net (RipUpMode::ALL), so the second and third take about as long as the first, about five hours for
the three on 8 threads before the passes that work only on violations. The stage now reads ROUTE_PASSES, and the
second attempt was to stop after the first pass:

    LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 ROUTE_PASSES=1 openroad -no_init -exit flow/route.tcl

It was run by hand, since the committed place stage (commit c374e93) no longer matches r07's database and make would
have rebuilt from placement. Pin access took 13 minutes. The pass then reported, on 8 threads (router memory as it
prints it, in thousands of MB):

=========  ===========  ==========  ==============
progress   elapsed      violations  router memory
=========  ===========  ==========  ==============
10%        4 min 45 s   0           20.8 GB
20%        9 min        0           34.6 GB
30%        14 min 30 s  12,861      13.1 GB
50%        33 min 45 s  25,587      3.9 GB
60%        57 min 35 s  25,663      26.5 GB
70%        77 min       25,663      43.2 GB
80%        91 min 30 s  33,777      15.9 GB
90%        129 min 40 s 33,777      39.0 GB
=========  ===========  ==========  ==============

Its memory rises within each batch of workers and falls when the batch ends, on jemalloc as on glibc's allocator.
In the last tenth its resident memory reached 48,975,220 kB (46.7 GiB), and the kernel's out-of-memory killer
stopped it at about 2 hours 13 minutes into the pass (the machine has 47 GiB and no swap). No database was written. A CI run and sign-off
trials that ran in the troughs were stopped by a watchdog whenever free memory fell below 4 GB. The last of them was
stopped 6 minutes before the router died, and the router alone then grew from 42 to 46.5 GiB.

Fewer threads do not lower the peak. A third run on 4 threads, in a scratch folder beside a CI run, reached the
first tenth of its pass after 13 minutes 56 seconds with 19.8 GB, against 4 minutes 45 seconds and 20.8 GB on 8
threads, and was then stopped. The memory follows the work that a batch holds, not the threads that do it.

The routed ECO (flow/eco.tcl) and the full sign-off run wait on a routed database, and the router's memory has to
come down first. The passes after the first were never reached, so the number of violations after repair is
unknown.

Finish and sign-off trials on the global-route database
-------------------------------------------------------

To try the stages after routing while the router ran, the finish stage was run on r07's global-route database in a
scratch folder (FINISH_STAGE=global_route), and parts of the sign-off command were run on that result through a
scratch copy of the configuration. Signal nets have no wires there, so routing, timing, power, IR drop and LVS mean
nothing on it.

The finish stage placed 1,136,684 filler cells, found every supply pin on a net, and wrote the database, DEF, netlist,
picture and a 106 MB GDS in about 8 minutes. Its first try stopped in save_image without a display, which is now set
off screen. The die is 245.7 x 270.0 um (66,339 um2) around the 243.0 x 267.3 um core.

==========  =========================================================================  ===========
check       outcome on the global-route database                                       time (s)
==========  =========================================================================  ===========
size        pass                                                                       76
structure   pass (16 listed constant outputs, 64 listed unread inputs)                 117
equiv       pass, with scan_en and test_mode at 0                                      289
crossings   pass                                                                       403
gatesim     pass, 24 of 24 items on the synthesized and the global-route netlist       597
placement   pass                                                                       427
macros      pass                                                                       628
grid        pass                                                                       617
lvs         fail on opens only: 153,422 signal nets have no wires; wells, shorts and   512
            ports pass
rtl         stopped by the watchdog after about 15 minutes, undecided
drc         stopped by the watchdog after 125 of 135 windows
==========  =========================================================================  ===========

Since routing changes no cell, the final netlist will be this one unless the ECO runs, so the logic and gate
simulation results carry over to the routed base only as an expectation until its own run.

In the 125 windows that the DRC deck finished, the markers that stock blocks also break (via arrays under the grid
straps, and the cells' own LIG, GATE and V0 rules) were most of the count. Four other classes appeared:

- M4.W.5 (1,350) and M4.S.2 (334), at the SRAMs' pin edges. The SRAM's LEF pins are 24 nm squares on M4, narrower
  than M4's 44 nm minimum width, and the deck sees them as drawn. Routed pins may merge with their wires, which the
  routed run will show.
- GCUT.AUX.1 (606), a gate cut with no gate under it, at places in the cell rows that were not traced to a cell.
- 10,392 markers of about 9 nm under a blank rule name, not traced to a rule.

None of the four has been resolved. The counts are of the windows that finished, not of the die.
