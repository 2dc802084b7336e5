v02: grouping beyond eight grants, the first transfer after reset, and the workload's seeds
===========================================================================================

`signoff run --only lock,design,bench,coverage,mutants` on commit 3b289fd passed lock, design, bench, coverage and
mutants. The bench changes are in test=qos and test=reset only.

A mutant of the QoS arbiter survived v01's successor run (CI of a39952f): bit 3 of previous_run stuck at 0. It
changes the run count only in a cycle with no grant, so it shows only when a run of eight or more grants of one
direction is interrupted by idle cycles and then meets the other direction. The grouping runs of test=qos gave
steady streams with no idle cycle, and their grant sequences at GROUP_LIMIT 10 and 12 were the same with and
without the mutant. test=qos now holds the AW output while a long queue of reads is granted past GROUP_LIMIT (9 on
channel 0 and 12 on channel 1) with older writes waiting, holds both outputs for 20 cycles, and releases them. At most
three reads (those already in the grant register and the output stage) may pass before the writes, and the write
run must then last at least the limit. With the mutant, eight reads went ahead of the older writes:

    long run, limit 12 on channel 1: 8 reads before 12 writes after the release
    BENCH FAIL cycle 5344: long run on channel 1: 8 reads after the release went ahead of older writes, limit 12

The grouping run also runs at limits 10 and 12 now, and fails a run longer than the limit or a window in which no
run ends.

test=reset expected the first AR and AW after each reset at an exact edge while its masters drew random gaps, so
about one random stream in ten failed its test-mode case with no fault in the design. It now drives the first read
and write with no gap, checks that both are taken at the fifth edge after noc_rst_n rises (the second in test mode),
and checks their request and response latency against the limit of 8 cycles. With the masters' gaps raised from 5%
to 60% in scratch copies, the old check failed 6 of 8 seeds and the new one passed all 8.

Each new check was seen to fail on a bad design: the mutant, an arbiter that compares against GROUP_LIMIT + 2, a
reset synchronizer with a third stage, and a port with three extra register slices on AR.

=============================  ====  =============  =============
figure                         goal  v01 (a8ea109)  v02 (3b289fd)
=============================  ====  =============  =============
bench runs, all passing        12    12             12
bench time (s)                 40    about 7        7.1
mutants caught, all            85%   29 of 30       29 of 30
mutants caught, control logic  70%   18 of 20       18 of 20
lines covered                  90%   99.8%          99.8%
branches covered               90%   99.8%          99.8%
=============================  ====  =============  =============

The CI run of a39952f had caught 17 of 20 control mutants, with the arbiter's as the new survivor. The three that
remain are those of v01 (the SRAM wrapper's scan_en gate, bit 3 of slot_written, and the APB bridge's launch as the
enable of the held write data), with the reasons given there.

Seeds of the workload run
-------------------------

The workload run was repeated with +seed=1 to 12 on the RTL of a39952f. Only seed 1 is the sign-off run.

====  =====  =====  =====
seed  read   write  mixed
====  =====  =====  =====
1     2034   1995   4001
2     1972   1995   3971
3     1958   1995   3970
4     1974   1995   3992
5     2043   1995   4022
6     1985   1995   4006
7     1981   1995   3982
8     2007   1995   3975
9     2004   1995   3987
10    1983   1995   3990
11    1979   1995   3986
12    1948   1995   3973
====  =====  =====  =====

The read figure averages 1989 and falls below its goal of 1950 on seed 12 (1948). The write and mixed figures meet
their goals on every seed. The cause of the spread in the read figure has not been studied.
