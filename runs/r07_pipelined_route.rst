r07: the pipelined RTL through the clock tree and routing
=========================================================

This run took the RTL of commit a39952f through every stage of the flow, from a clean build folder, with the flow of
commit 4342d1c (the route stage on jemalloc, as in 0130179) and 8 threads throughout. It is the first pass of the back end on the current RTL (r05 ran
on the r04 netlist).

Placement
---------

Synthesis gave 134,369 cells, the same count as the CI run r06. Global placement took 2,256 s and the scan, repair
and legalization stage 490 s. The placement is not the same as r06's, because Yosys does not name its cells the
same way from one run to the next, and the worst paths moved.

=========================================  ==============  ==============
figure                                     r06 (CI)        r07
=========================================  ==============  ==============
cells (placed)                             136,408         136,329
utilization (%)                            43.9            43.9
setup WNS at SS, ideal clocks (ps)         -39.2           -53.2
setup TNS at SS (ns)                       -0.45           -1.62
failing endpoints                          50              110
=========================================  ==============  ==============

The worst path now runs from egress 0's data lane flop (data_lane[451], six loads on the QN of an SDFHx1) through
the lane select into the SRAM write-data register (-53.2 ps). The port's conflict flag follows at -47.5 ps.

The CI run of commit 0130179 (r08 in the run table), on the same RTL, placed at -64.6 ps with a TNS of -1.53 ns and
46 failing endpoints. Its worst path runs from reorder 2's rd_alloc_ready into port 2's conflict vector
(conflict[0][31], ten cells deep). Over the three builds of this RTL the placed WNS lies between -39.2 and -64.6 ps,
against the bar of -47 ps, and the port's conflict logic is among the worst paths in each.

Clock tree
----------

Each SRAM clock pin now has a BUFx12f of its own beside the macro, fed from the input of the register leaf chosen
for it. In r05 the pin hung on the leaf itself, up to 30 um away, and its slew was 107 ps at TT. The project's clock
check (make check-clock) passed at all three corners:

=================================================  =========  =========  =========
figure                                             SS         TT         FF
=================================================  =========  =========  =========
noc_clk mean arrival at registers (ps)             443.5      328.1      265.6
noc_clk arrival spread at registers (ps)           89.0       65.8       52.9
port registers, largest offset from mean (ps)      44.6       33.3       26.7
worst clock pin slew (ps)                                     51.6
SRAM pin less its registers, mean (ps)             -31.8      -21.1      -15.7
SRAM pin less its registers, worst (ps)            -115.8     -81.2      -61.9
=================================================  =========  =========  =========

The limit on the port registers is 47.2 ps (5% of the period) and on the clock pin slew 60 ps. The SRAM pins arrive
early against the registers that feed them, because the leaf nearest each SRAM is an early one. They are not yet
balanced more closely.

=========================================  ===========
figure after the tree stage                value
=========================================  ===========
setup WNS at SS (ps)                       -35.8
setup TNS at SS (ps)                       -160
setup failures                             25 of 86,488
worst hold at FF (ps)                      -25.0
hold failures                              6
tree buffers                               9,571
hold repair cells                          7,941
slew violations                            41
run time (min)                             23
=========================================  ===========

The worst setup path runs from the input s2_rready into the enable of a clock gate in reorder 2. The gate's clock
arrives 143 ps before the registers' mean, against which the port budget is set, and a hold buffer that hold repair
put on the input after setup repair costs another 51 ps. The hold failures are scan_in ports into the first flop of
their chain (worst -25.0 ps), which hold repair left.

Global routing
--------------

Global routing on M2 to M7, with an adjustment of 0.25 on every layer, left no overflow and used 22.7% of the
resources for 1.50 m of wire on 153,422 nets. On its estimate setup stood at -72.9 ps at SS with 608 failing
endpoints, and hold at -26.6 ps at FF with 431. The worst setup paths are the port's conflict flag (-72.9 ps) and
egress 1's data-lane valid into the SRAM write data (-63.0 ps).

Hold repair at this stage did not converge. It stalled with the worst slack at -1.3 ps (with pin access run first)
or -4.0 ps (without), on the SI pin of an egress write-data flop, and went on adding a buffer a pass without gain.
Neither -max_iterations nor -max_passes stopped it, and it was stopped by hand twice after 300 and 500 buffers. The
stage now repairs nothing, and what it leaves goes to a routed ECO.

Detailed routing
----------------

Detailed routing did not finish. Pin access took 13.6 minutes and track assignment 1.1 minutes, on 8 threads. The
first pass then reported its progress as follows:

==========  ============  ==========  ==============
progress    elapsed       violations  memory (GB)
==========  ============  ==========  ==============
10%         6 min 26 s    0           20.8
20%         13 min 7 s    0           34.5
30%         21 min 40 s   12,861      13.1
40%         37 min 29 s   12,861      31.8
50%         44 min 44 s   25,587      3.9
60%         71 min 36 s   25,663      26.5
==========  ============  ==========  ==============

The router works through the die in batches, and its memory rises and falls with them: from 2.6 GB at the start to
36.8 GB at a fifth of the pass, back to 4.4 GB, and up to 41.7 GB in the second batch. The two r05 runs had been
stopped at 36 GB, in the belief that the growth had no bound. The violations are counted as each batch ends, about
12,800 a batch, so the first pass would end near 50,000. From the 50% mark the make ci run of commit 0130179 shared
the machine, and the pass slowed. At 16:05, about 90 minutes into the pass, the router's third batch and that run's
global placement left 3.7 GB free, and the router was stopped to keep the CI run alive.

With glibc's allocator held to two arenas (MALLOC_ARENA_MAX=2), pin access ran at a third of its speed, with 15% of
the CPU time in the kernel. The stage now preloads Debian's jemalloc where it is installed. That gave pin access
its full speed, and memory returned between batches as shown above.

Scan and reset on the tree's netlist
------------------------------------

A netlist written from the tree stage (with its 7,941 hold buffers) passed the scan flush of make scan-sim: every one
of the 17 chains (2,508 or 2,509 flops on noc_clk, 59 on apb_clk) shifted its pattern through with no mismatch. With
one SI pin moved to another chain the flush failed, as it must (chain 5 shortened to 2,210 flops, 413 mismatches,
999 flops outside every chain). The four-state reset test of make reset-sim found no unknown control output, and
failed on the copy with one valid flop's reset cut (s0_bvalid unknown). The Verilator build took 11 minutes.

What failed or went unchecked
-----------------------------

- No routed database, so no GDS, no routed timing, no IR drop, no DRC or LVS and no full sign-off run.
- Setup (-72.9 ps) and hold (-26.6 ps) at global route are not repaired. A scripted ECO on the routed database is
  planned for both.
- The port's conflict flag is the worst path at every stage from the tree on, and may call for an RTL change before
  the freeze.
- The SLVT share is 0%, because the flow offers RVT and LVT only.
