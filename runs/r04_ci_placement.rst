r04: placement of commit a8ea109 in the CI flow
===============================================

This is the placement that `make ci` made from a clean clone of commit a8ea109, with the allocation tables
written a cycle after the handshake, registered egress inputs, pin-gate synchronizers and the reset
synchronizers kept apart in synthesis. Synthesis gave 131,942 cells. Placement took 2,124 s on 8 threads.

===============================  =========  =========
figure                           r03        r04
===============================  =========  =========
cell area (um2)                  19,983     20,199
utilization (%)                  43.2       43.6
setup WNS at SS (ps)             -96.9      -81.1
setup TNS at SS (ns)             -21.1      -2.3
===============================  =========  =========

The reset trees and the port-to-reorder allocation loop are gone from the worst paths. What remains:

================================================================================  ======  =====
path                                                                               slack   depth
================================================================================  ======  =====
switch 2 cross_out_hdr_valid -> merge in switch 1 -> egress 0 header register      -81.1   13
egress 1 arbiter write_turn -> run_length                                          -40.0   13
egress 1 R lane output -> reorder 1 rd_slot_done_valid                             -37.6   17
reorder 0 release_tag -> release_tag                                               -36.6   13
GRANULE register -> port 2 channel eligibility                                     -33.8   17
================================================================================  ======  =====

The header hop across the middle carries a long wire into a merge that picks by source port and then into the
egress. Registering the merge result in the switch, or the cross-link flit before the merge, would take it off
the path at the cost of one request cycle (7 to 8, the limit). GRANULE can be copied into each port, since it
changes only while the slice is idle. These are the next RTL changes; none was made in this run. The pin-gate
synchronizers were still merged into one copy by synthesis (noc_sync is not kept apart as noc_reset_sync is).

Clocks are ideal and hold was not repaired. Nothing here is a sign-off figure.
