r03: placement after the reset and input-register fixes
=======================================================

This placement used the fixes of r02 (registered idle, a reset synchronizer per unit, the egress header
register, ROB_SLOTS = 24) in the core of 225.6 by 248.2 um. Synthesis took 278 s, the power grid 228 s and
placement 2,321 s on 8 threads.

===============================  =========  =========
figure                           r02        r03
===============================  =========  =========
cell area (um2)                  20,840     19,983
utilization (%)                  44.7       43.2
setup WNS at SS (ps)             -379       -96.9
setup TNS at SS (ns)             -233       -21.1
===============================  =========  =========

The worst paths now were:

============================================================================  ======  =====
path                                                                           slack   depth
============================================================================  ======  =====
egress 0 reset synchronizer -> reorder 3 slot_ready                            -96.9   10
cross-link data skid -> egress 1 arrived bits                                  -73.1   16
egress 0 reset synchronizer -> s3_rvalid                                       -71.8   7
middle switch cross_out_data_valid -> egress 0 SRAM write data register        -58.5   13
s0_rready -> reorder 0 R output data                                           -22.3   7
port 1 request register -> reorder 1 tag_carry                                  -7.2   19
============================================================================  ======  =====

Yosys had merged the per-unit reset synchronizers, which share their input and clock, into one, so a single
flop drove the resets of reorder 3 and port 3 from the egress corner. The flow now keeps noc_reset_sync as a
module of its own until mapping, so the copies stay apart. The valid and ready pins are gated by synchronizers of
their own, cleared by the pin, and the egress registers its write-data input as it does its headers. The
allocation between port and reorder unit writes the slot and tag tables one cycle after the handshake. These
changes are in commit a8ea109 and were not yet placed when this record was written.

Hold was not repaired at this stage; the clocks are ideal and no clock tree exists. Nothing here is a sign-off
figure.
