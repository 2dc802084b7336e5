r01: first synthesis and the reorder slot count
===============================================

The first synthesis of the full RTL used ROB_SLOTS = 32, the SS libraries (RVT for mapping) and clock gates on
register groups of four or more flops. Yosys reported 136,530 cells and 38,970 flip-flops in 20,617 um2 of cell
area, without the 14 macros.

======================== ======== ======= ============
unit (each copy)          cells    flops   area (um2)
======================== ======== ======= ============
noc_egress (x2)           18,185   6,218   2,899
noc_reorder (x4)          13,510   2,963   1,860
noc_port (x4)             8,540    2,851   1,416
noc_switch, rows 1 and 2  5,630    1,540   830
noc_apb_bridge            419      164     69
noc_regs                  195      34      24
======================== ======== ======= ============

The count is 2.7 times the 50,000-cell estimate. The flops alone are 1.9 times the estimate's 21,000, and the
rest follows from them (wide enables and multiplexers in front of every register group). The largest items that
the estimate did not carry are the point-to-point response lanes with their buffers (about 3,000 flops in each
egress), the port's two same-line tables with their comparators (1,280 flops a port) and the hold registers that
keep the port's lane choice off its input registers.

Decision: ROB_SLOTS = 24, the accepted value nearest the estimate. With 24 slots the second synthesis
(commit fdf60b1) gave 129,757 cells, 37,881 flops and 19,819 um2. No function was removed and nothing was added
to reach a size.
