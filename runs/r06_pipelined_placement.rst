r06: placement of the pipelined RTL in the new outline
======================================================

This is the placement that `make ci` made from a clean clone of commit a39952f: the RTL pipelined for the paths of
r04 and r05, the pin-gate synchronizers kept apart in synthesis, scan flops swapped in and stitched with the flops
of one clock net kept together, and the core enlarged to 243.0 by 267.3 um. Synthesis took 336 s, global placement
2,246 s and the scan, repair and legalization stage 336 s, all on 8 threads.

===============================  ================  ================
figure                           r05 placement     r06
===============================  ================  ================
RTL                              a8ea109           a39952f
core (um)                        225.6 x 248.2     243.0 x 267.3
cells (synthesized)              131,942           134,369
cells (placed)                   135,049           136,408
scan flops                       38,497            40,199
utilization (%)                  49.9              43.9
setup WNS at SS (ps)             -143.4            -39.2
setup TNS at SS (ns)             -35.5             -0.45
failing endpoints                not recorded      50 of 83,834
===============================  ================  ================

The header hop across the middle, the egress arbiter's run counter, the reorder unit's tag release and slot-done
inputs and the GRANULE fan-out are gone from the failing list. What remains is the port's allocation stage:

================================================================================  ======  =====
path                                                                               slack   depth
================================================================================  ======  =====
port 3 first -> registered conflict flag (same-line compare, then a 32-bit OR)     -39.2   13
port 2 first -> registered conflict flag                                           -38.4   13
reorder 1 start_above -> slot_ready                                                -21.4   10
reorder 2 free_valid -> rd_alloc_slot                                              -15.2   10
================================================================================  ======  =====

The conflict flag that now sits in a flop of its own takes the table compare and the OR of its 32 results in one
cycle. It replaced a path of -112 ps in r05 (the reorder's offer through the lane choice into the conflict vector)
and is itself the worst path. The chains hold 2,508 or 2,509 flops on noc_clk and 59 on apb_clk.

The picture (doc/noc_slice_place.png) shows the logic gathered around the reorder and egress SRAMs, with the east
part of rows 0 and 3 and the strip beside the east pins left largely empty. The outline has room that the placer
does not use, which the next floorplan can take back or give to the egress logic.

The floorplan check first failed in this run: placement repair had buffered scan_en, which drives the SE pins of
40,199 scan flops and 1,015 clock gates, in chains up to 94 buffers deep, and the check followed at most 20 buffers
back to the port. It now follows up to 1,000 and passes. The chains themselves are a weakness: their delay in the
shift mode has not been checked.

Clocks are ideal and hold was not repaired, so nothing here is a sign-off figure. The placed WNS meets the bar of
this stage (-47 ps), with 50 endpoints still failing, all in the port's allocation stage and the reorder unit's slot
pick. The clock tree and routing have not been run on this netlist.
