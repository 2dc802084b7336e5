r02: first placement at the real clock
======================================

The first two placements used the RTL of the first synthesis (ROB_SLOTS = 32), SS libraries with RVT and LVT,
timing-driven global placement, repair_design and detailed placement, with 5% derates and 30 ps setup
uncertainty. Clocks were ideal and no timing repair ran.

In the planned core of 170 by 187 um the cells, taps and macros took 77.9% of the core. Placement finished with a
WNS of -361 ps. The core was then taken to 225 by 248 um (44.7%), which left the WNS at -379 ps and the TNS at
-233 ns, so the misses were logic, not crowding.

The worst paths, by unit:

==================================================================  ======  =====
path                                                                 slack   depth
==================================================================  ======  =====
reorder slot_busy -> idle AND across the die -> register write       -379    21
noc_clk reset synchronizer -> reorder slot_tail (one tree, 39k flops) -165    12
middle switch cross-link header -> egress queue entry and arbiter    -161    20
port request register -> reorder write-tag state                     -137    22
==================================================================  ======  =====

Fixes that followed (commit fdf60b1):

- The idle term that gates GRANULE writes is registered in the top.
- Each unit gets its own two-flop reset synchronizer behind the block's, so no reset net crosses the die. Ready
  now rises at the fifth noc_clk edge after noc_rst_n rises (the bench checks this edge).
- The egress registers the merged header before its queue. The request latency rises from 6 to 7 cycles, within
  the limit of 8.
- ROB_SLOTS = 24 (see r01).
