r05: scan chains and clock tree on the r04 netlist
===================================================

This is the first pass of the back end, made from the netlist and global placement of r04 (the RTL of commit
a8ea109) with the flow of commit 7d76d23. The place stage swapped 38,497 flops for their SDFH scan twins and
stitched 17 chains, and the clock tree stage built the tree and repaired setup and hold. Every run used 8 threads.

Scan
----

Swapping the flops after global placement added 2,800 um2 of cell area, and legalization moved cells by 0.3 um on
average and 5.4 um at most. The first stitch ordered each chain purely by location. On the tree built from it,
5,662 scan hops missed hold at FF by more than 50 ps, because a flop and its neighbour in the chain sat on different
gated branches, up to 160 ps apart. Hold repair then ran for half an hour, had inserted about 9,000 buffers, and
was stopped. With the flops of one clock net kept together within each half column, hold repair at the tree
converged in about 10 minutes with 7,655 buffers.

Forty clock gates had an enable that synthesis reduced to a constant 1. OpenSTA passes no clock edge through such
a gate, so their 512 registers (port conflict vectors and egress age counters) were untimed in r04. They are now
taken out before the scan swap. Their registers bring new paths of -112 ps (rd_alloc_ready into the port's conflict
vector) and -98 ps (conflict to conflict) into the placed report.

=========================================  =========  =========
figure                                     r04        r05
=========================================  =========  =========
cells at placement                         132,031    135,049
utilization at placement (%)               43.6       49.9
setup WNS at SS, placed (ps)               -81.1      -143.4
setup TNS at SS, placed (ns)               -2.3       -35.5
=========================================  =========  =========

The worst path is still the header hop across the middle into egress 0. It went from -81 ps in r04 to -118 ps
with the scan flops in and to -143 ps with the chains restitched; the two effects were not separated.

The scan flush (make scan-sim) was run on a netlist written from the placement of the first stitch. Tracing the
netlist found every one of the 38,497 scan flops in a chain (ten chains of 2,402, six of 2,403 and one of 59), and
the flush passed every chain with 0 mismatches. With one SI pin moved to another chain it failed, as it must. The
four-state reset test (make reset-sim) found no unknown control output on the same netlist, and failed on a copy
with one valid flop's reset cut. Neither has run on a routed netlist.

Clock tree
----------

The SRAM clock pins were taken off the clock for the build and hung afterwards on the register leaf whose arrival
was nearest the mean of the registers around each SRAM. With BUFx12f LVT buffers and clock wires estimated on M5:

================================================  ==============  ==============
figure                                            SS              FF
================================================  ==============  ==============
noc_clk insertion at registers (ps)               319 to 519      200 to 305
noc_clk mean arrival (ps)                         409             246
port registers, largest offset from mean (ps)     37.6            24.8
apb_clk skew (ps)                                 37              18
================================================  ==============  ==============

The spread of about 200 ps at SS comes from the tree builder balancing the 1,015 gated branches against the free
ones only coarsely. Every port register lies within the 47 ps window. Setup repair took the WNS from -143 to
-24.8 ps with 930 resized cells and 194 buffers, and hold repair at FF, with scan_en free so that the chains are
timed, inserted 7,655 buffers.

=========================================  ===========
figure after the tree stage                value
=========================================  ===========
setup WNS at SS (ps)                       -24.8
setup TNS at SS (ps)                       -165
setup failures                             69 of 82,823
worst hold at FF (ps)                      -4.9
hold failures                              8
tree buffers                               9,119
slew violations                            59
run time (min)                             33
=========================================  ===========

Routing
-------

Global routing on M2 to M7, with the kit's adjustment of 0.25 on every layer, left no overflow and used 25% of the
resources (39% on M2 and M3, 1% on M7) for 1.43 m of wire on 151,705 nets. On the routed estimate setup stood at
-61.5 ps at SS and hold at -21.1 ps at FF, and hold repair to the 5 ps margin added 412 buffers. A first version of
the stage also repaired setup and hold toward a 20 ps margin and ran for 40 minutes in hold repair while the worst
hold slack stood at +2.3 ps; it was stopped and the margin set to the tree's.

Detailed routing did not finish. Pin access took about 10 minutes. In the first pass of the router, on 8 threads,
memory grew from 4.5 GB to 20 to 23 GB at a tenth of the nets and 36 GB at a fifth, with and without the maze log,
against 47 GB in the machine. Both runs were stopped before the memory ran out. A run on 4 threads was started to see
whether the growth follows the thread count.

What failed or went unchecked
-----------------------------

The shift mode's hold could not be repaired in the same session: OpenSTA keeps the port delays that the func
constraints set against the built tree, and reading the shift constraints then stops. The scan hops are timed in
func with scan_en free, so only the reset pins' paths in test_mode are left to sign-off. The clock pin slew of the
SRAMs hung on leaf nets is 107 ps at TT on a tree like this one (the project's clock check), above the 60 ps limit.
