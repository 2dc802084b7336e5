r15: second rebuild from committed files, routed, with a hold ECO by endpoint
=============================================================================

This run rebuilds the base from committed files on a machine with an empty build folder (r14's rebuild was lost with
its machine before it had routed), routes it with the route stage's default (r12's passes on 12 threads), and runs
the ECO stage with a new hold repair: delay buffers at the pins of the named endpoints, and the router on the changed
nets alone. It is the fifth attempt at the hold misses at FF (table at the end).

Stages up to routing
--------------------

Commit a2c2553's flow (the stages up to routing are unchanged since), 8 threads up to global routing and 12 for the
router. Times from build/noc_slice/logs/*.time: synthesis 331 s, floorplan 14 s, power grid 126 s, global placement
1,190 s, placement 152 s, tree 438 s (with its report 141 s and the shift-mode repair 118 s), global route 137 s,
detailed route 8,181 s.

=============================================  ==============================================
figure                                         r15
=============================================  ==============================================
placement: utilization                         43.4% (core 64,954 um2)
placement: setup WNS at SS                     -0.6 ps, 2 of 83,538 endpoints failing
tree: setup WNS at SS (estimate)               -5.3 ps, 2 of 86,009 failing
tree: hold at FF (estimate)                    +9.8 ps, 8,564 hold cells in func, 8,882 tree buffers
global route: setup at SS / hold at FF         -41.2 ps (554 failing) / -4.7 ps (19 failing)
router passes (min, violations left)           42 / 59,561; 57 / 8,558; 27 / 199; 3 / 10; 0 / 0
router peak memory                             47.8 GB (router's own figure), with 17 GB of swap
                                               added by flow/route_memory.sh
wire length, vias                              1,190,775 um, 1,749,634
=============================================  ==============================================

r14's rebuild of the same flow had placed at -3.0 ps and its tree stage had added 8,217 hold cells; the figures
differ a little between the two rebuilds, so these stages do not repeat exactly at their thread counts.

The ECO's reference pin
-----------------------

The first ECO of this run read the swapped database again in fresh sessions for the hold repair, and found setup
at SS of -7.8 ps (s2_rready into row 2's reorder r_data[113]) and -6.6 ps (m1_wready into an egress 1 clock gate
enable), where the setup session itself had ended at +11.4 ps. Both paths start at input ports. The SDC gives the
port budgets against the register clock pin nearest the mean clock arrival when the SDC is read (at_mean_arrival,
-reference_pin). The flow's sessions read the SDC before the parasitics, so that pin was chosen on arrivals without
wires, and a different database could give a different pin. Sign-off reads the parasitics first. From commit
bb92a3b every ECO session does the same, and a fresh session on the swapped database then reads +11.4 ps, the
setup session's figure. That first ECO was stopped in its router's first pass and run again from the setup
session. r13's timing sessions read the SDC first too; its figures were not read again.

Setup at SS
-----------

The setup session (flow/eco_setup.tcl, slow corner alone) on the router's extraction:

    routed: setup -41.3 ps at ss, 92 failures
    eco round 1: setup 4.5 ps at ss, 0 failures        (1,060 swaps)
    eco round 2: setup 11.4 ps at ss, 0 failures       (34 swaps)
    eco: 1094 cells swapped to another flavour, 0 resized, 0 moved or resized

Hold at FF
----------

flow/eco_slack.tcl writes the endpoint slack of the swapped database, one corner and mode a session, parasitics
before constraints:

    eco slack func ff: 1286 endpoints within 15.0 ps of failing hold, worst -7.9 ps
    eco slack func ss: 6676 endpoints within 150.0 ps of failing setup, worst 11.4 ps
    eco slack shift ff: 111 endpoints within 15.0 ps of failing hold, worst 1.9 ps
    eco slack shift ss: 9 endpoints within 150.0 ps of failing setup, worst 123.9 ps

flow/eco.tcl then takes every endpoint under 5 ps of hold at FF in either mode (81), and puts BUFx2 buffers at its
pin with insert_buffer -load_pins, one at a time until the func timing at FF reads 5 ps or more, at most three a
pin, and only where the setup slack at SS (the worse mode) keeps 20 ps after 30 ps a buffer. All 81 endpoints had
150 ps or more of setup; none was skipped. 100 buffers: 64 endpoints took one, 15 two and 2 three. The endpoints
are 23 SI pins (scan paths), 47 D pins (35 of them in egress 0's data lane 2 skid buffer) and 11 SRAM inputs (row 0's
reorder high bank wdata_in), listed in build/noc_slice/reports/eco_hold_pins.txt. Measured in func at FF on the routed
wires (the new nets without parasitics), one buffer gained up to 9.9 ps, and at the SRAM inputs one to three
buffers gained 0.6 to 21.4 ps.

The new cells were legalized with every other cell locked. The wires of the 81 endpoint nets and of the 1,828 nets
of cells within 2 um of a new cell were taken up (r13's DRT-1231 guard), and global routing ran incrementally, in
a session on glibc's allocator. flow/eco_route.tcl then runs the router alone on jemalloc and 12 threads. With
wires in the database, its first three passes route only the nets without wires.

Pin access found every pin (no DRT-1231 this time). The router, from build/noc_slice/logs/eco_route.log:

======  =========  ==========  =====================================================
pass    minutes    violations  note
======  =========  ==========  =====================================================
1       39         7,857       incremental: every worker of the die, new wires only
2       43         3,441       incremental; CI's 20-minute run shared the machine
3       --         --          started at 20:48 UTC, not ended at this record
======  =========  ==========  =====================================================

The router's peak was 47.8 GB, as in the route stage. Its first pass is not cheap however few nets are new: the
router's first pass sets up every worker of the die whether or not it has a net to route (FlexDRWorker skips
a worker without markers only from the second pass on), so it costs about what the route stage's first pass
costs. Passes 2 and 3 are again incremental, so they may not rip up the old wires that the new ones collide with;
from the fourth on the router reworks the regions with violations. A shorter schedule for the next run is the
route stage's step mode with one incremental pass and then the passes that work around violations only (ripup
mode 3 then 0, flow/route.tcl's drt::step_dr). That was not tried.

The ECO's router had not finished when this record was committed, so r15 has no ECO database, no timing after the hold repair, no finished database, views or sign-off run. The timing
sessions of the stage (flow/eco_report.tcl) did not run.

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
       router on the changed nets alone                     passes (82 min); not finished
=====  ===================================================  ============================================
