r16: third rebuild from committed files, routed, with the hold ECO's router one pass at a time
==============================================================================================

This run rebuilds the base from committed files (commit 15a12fa) on a new machine with an empty build folder (r15's
build folder was lost with its machine before its ECO router had finished), routes it, and runs the ECO stage with
the router changed after r15: only the changed nets lose their wires, and the router runs one pass at a time, one
incremental pass and then passes over the workers that hold violations (flow/eco_route.tcl). It is the sixth attempt
at the hold misses at FF (table at the end).

Stages up to routing
--------------------

Commit 15a12fa's flow (the stages up to routing are unchanged since a2c2553), 8 threads up to global routing and 12
for the router. Times from build/noc_slice/logs/*.time: synthesis 432 s, floorplan 20 s, power grid 182 s, global
placement 1,414 s, placement 157 s, tree 520 s (with its report 154 s and the shift-mode repair 127 s), global route
204 s, detailed route 10,763 s. Synthesis and global placement shared the machine with a CI run (below).

=============================================  ==============================================
figure                                         r16 (r15)
=============================================  ==============================================
synthesis                                      133,226 cells (133,226)
placement: utilization                         43.4%, core 64,954 um2 (43.4%)
placement: setup WNS at SS                     -4.6 ps, 23 of 83,538 endpoints failing (-0.6 ps, 2)
tree: setup WNS at SS (estimate)               -1.7 ps, 1 of 86,064 failing (-5.3 ps, 2)
tree: hold at FF (estimate)                    +5.5 ps, 8,970 hold cells in func, 8,954 tree
                                               buffers (+9.8 ps, 8,564, 8,882)
global route: setup at SS / hold at FF         -60.2 ps (419 failing) / -17.9 ps (97 failing)
                                               (-41.2 ps, 554 / -4.7 ps, 19)
global route overflow                          none (M2 33.6%, M3 34.6%, M4 25.6% used)
router passes (min, violations left)           53 / 60,410; 80 / 8,011; 35 / 226; 3 / 6; 0 / 0
                                               (42 / 59,561; 57 / 8,558; 27 / 199; 3 / 10; 0 / 0)
router peak memory                             47.8 GB (router's own figure), with 17 GB of swap
                                               added by flow/route_memory.sh (47.8 GB)
wire length, vias                              1,192,667 um, 1,756,224 (1,190,775 um, 1,749,634)
=============================================  ==============================================

The stages up to routing again do not repeat exactly between rebuilds at their thread counts: synthesis gives the same
count, but placement, the tree's hold repair and the global route's estimate differ. The router's first two passes
took 53 and 80 minutes against r15's 42 and 57, with the same peak.

Setup at SS
-----------

The setup session (flow/eco_setup.tcl, slow corner alone) on the router's extraction:

    routed: setup -53.9 ps at ss, 173 failures
    eco round 1: setup -1.8 ps at ss, 1 failures      (1,416 swaps)
    eco round 2: setup 10.3 ps at ss, 0 failures      (65 swaps)
    eco round 3: setup 10.3 ps at ss, 0 failures      (0 swaps)
    eco: 1481 cells swapped to another flavour, 0 resized, 0 moved or resized

Hold at FF
----------

flow/eco_slack.tcl on the swapped database, one corner and mode a session, parasitics before constraints:

    eco slack func ff: 1692 endpoints within 15.0 ps of failing hold, worst -16.9 ps
    eco slack func ss: 6905 endpoints within 150.0 ps of failing setup, worst 10.3 ps
    eco slack shift ff: 131 endpoints within 15.0 ps of failing hold, worst 5.1 ps
    eco slack shift ss: 13 endpoints within 150.0 ps of failing setup, worst 97.2 ps

Hold at FF in func before the repair is -16.9 ps with 89 endpoints failing (r15: -7.9 ps, 26 failing); shift mode
meets hold at FF by 5.1 ps. The worst endpoints are D pins of row 1's switch (outer_rdata_flit[249], [238] and
[199], -16.9 to -12.7 ps) and an SI pin of row 0's reorder unit (lane_flit[261], -14.0 ps).

flow/eco.tcl took the 202 endpoints under 5 ps in either mode (165 D pins, 37 SI pins), all with 150 ps or more of
setup at SS, and put 247 BUFx2 buffers at their pins: 158 endpoints took one, 43 two and 1 three. No endpoint was
skipped. Measured in func at FF on the routed wires with the new nets unextracted, the worst endpoint gained 31.8 ps
from three buffers, and the session ended at +2.0 ps with no failure:

    eco: 247 buffers at 202 endpoints, 0 endpoints skipped (build/noc_slice/reports/eco_hold_pins.txt)
    eco: hold 2.0 ps at ff in func, 0 failures, on the routed wires and the new nets' pins alone
    eco: 247 new cells, 0 resized or moved by the setup session; wires of 202 of their nets taken up; 449 nets to route

Against r15's 2,009 nets (with 1,828 nets of neighbouring cells), 449 nets are to be routed.

The ECO's router
----------------

flow/eco_route.tcl runs the router on 12 threads on jemalloc, one pass at a time: pin access for every cell
(about 5 minutes), then an incremental pass (rip-up mode 3, only nets without wires routed), then passes over the
workers with violations only. A pin for which the router finds no access point (DRT-1231) is raised in a worker of
the pass; the stage then takes up the wires of that cell's and its neighbours' nets and starts the router again, at
most three times. From build/noc_slice/logs/eco_route.log:

=======  =================================================================================================
attempt  what happened
=======  =================================================================================================
1        DRT-1231 on g_row[1].u_port.entry_id[20][3]_reg/SE in the first pass; the pass stopped at 20% of
         the die (10 minutes); wires of 43 more nets taken up
2        DRT-1231 on g_row[3].u_port.entry_hash[1][167]_reg/SE; the pass stopped at 40% (20 minutes), with
         1,671 violations at 10% to 30%; wires of 73 more nets taken up
3        no pin without access; the first pass ran over the whole die in 60 minutes and left 5,656
         violations, and the router's connectivity check after it stopped the stage (DRT-0206,
         checkConnectivity error) at 03:54 UTC: 63 lines of "1 pin not visited", about 20 of them on the
         new eco_hold nets and the rest on nets that had been taken up
=======  =================================================================================================

Both pins without access are scan enables of port flops, as r13's was. The first ECO with neighbours taken up
(r15, 1,828 nets within 2 um of a new cell) found every pin. Here they were taken up only after the router had
found a pin without one, and each start again costs pin access and the part of the pass that had run (15 to 25
minutes). The router's drt::step_end, which the stage calls before starting again, writes the stopped pass's wires
to the database; the next attempt starts from them. The peak was 47.8 GB, as in the route stage.

The third start's incremental pass left nets with a pin unconnected. Two causes are open and were not told apart
in this run: the wires that drt::step_end wrote back from the stopped passes (a net routed in part of the die
before the stop has wires, and an incremental pass routes only nets without wires), and the incremental pass
itself, which does not route a net again where its wires do not reach every pin. The stage stopped without an ECO
database, so r16 has no timing after the hold repair, no finished database, views or sign-off run. The stage's
timing sessions (flow/eco_report.tcl) did not run. The next attempt needs the retry to start from the ECO's own
database (eco_placed.odb) rather than from the written-back wires, and the neighbours of the new cells taken up
before the first pass, as r15 did, which r15 found to leave every pin with access.

CI beside the run
-----------------

`make ci` through `.ci/run`, on a clean clone of commit 15a12fa with an empty HOME, passed in 1,273 s (21 minutes),
while synthesis and global placement of this run shared the machine.

Attempts on hold at FF
----------------------

=====  ===================================================  ============================================
run    attempt                                              result
=====  ===================================================  ============================================
r11    tree-stage hold margin 15 ps (from 5)                -8.4 ps at FF after routing (r12)
r12    tree-stage hold margin 20 ps                         s3_rready setup -29.9 ps at SS; not kept
r13    routed hold ECO, 126 buffers, incremental reroute    router reran every pass over the die; stopped
r14    second tree-stage pass, margin 35 ps where setup     48,327 endpoints under the margin; stopped at
       has 60 ps of room                                    the 2% buffer cap (RSZ-0060); reverted
r15    routed ECO, buffers at the 81 named endpoints,       router at 3,441 violations after two of its
       router on the changed nets alone                     passes (82 min); lost with its machine
r16    the same ECO (202 endpoints, 247 buffers, 449        two starts stopped on scan-enable pins without
       nets) with the router one pass at a time and no      access (DRT-1231); the third stopped on open
       neighbour nets taken up                              nets after its first pass (DRT-0206)
=====  ===================================================  ============================================
