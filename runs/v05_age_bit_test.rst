v05: age order of read and write entries
========================================

`signoff run signoff/noc_slice.toml -j 4` was run on commit 9744087 (RTL of a39952f) with the bench of this change,
once with `--only lock,design,bench,coverage`, once with `--only lock,design,bench,coverage,mutants --seed 2` and
once with `--only lock,design,bench,coverage,mutants` on the default draw. The RTL and signoff/ are unchanged. The
new check is a round inside test=qos, so the bench still has 12 runs.

Survivor 15 of the second draw inverts the next value of the age bit of egress 1's entries 0 (port 0, read) and 10
(port 1, write), so the bit toggles every cycle:

    survivor 15 (all): rtl/noc_qos_arbiter.sv:52: the value after 'lower_first[pair_index(i, j)] <= 1'b1;' inverted, in the logic of g_egress[1].u_egress.arbiter.lower_first

Cause and new check
-------------------

The wrong bit changes the grant only when the two entries are the oldest two of their rank and age decides between
them, in a cycle where the bit is wrong. No earlier round queued a read and a write next to each other in age and
then checked which left first. mixed_round queues such entries but checks only the drain time.

test=qos now holds both outputs of a channel, fills the grant register and both output stages with three reads and
three writes of class 0 from a port outside the pair, and then queues one read and one write of class 2, twelve
cycles apart. GROUP_LIMIT is 1 and AGE_LIMIT 255, so age alone orders the two. Where the second entry of a port and
direction is wanted, a class 0 request of that port and direction is queued first and takes the first entry. Both
outputs are released in the same cycle, 20 or 21 cycles after the younger request, and the older request must
reach the pins first. The round is run for every read entry against every write entry of each channel, in both
orders and at both release parities (512 rounds).

On the mutant the round fails on exactly that pair, in both orders, at one parity:

    BENCH FAIL cycle 30585: age pair on channel 1, read of port 0 entry 0 then write of port 1 entry 0, release parity 1: the younger reached the pins first (read at 30570, write at 30569)
    BENCH FAIL cycle 30765: age pair on channel 1, write of port 1 entry 0 then read of port 0 entry 0, release parity 1: the younger reached the pins first (read at 30748, write at 30749)

Figures
-------

=============================  ====  ===============  ==============  ==============  ==============
figure                         goal  default, before  default, after  seed 2, before  seed 2, after
=============================  ====  ===============  ==============  ==============  ==============
bench runs, all passing        12    12               12              12              12
bench time (s)                 40    10.4             17.0            10.8            14.0
mutants caught, all            85%   29 of 30         29 of 30        28 of 30        29 of 30
mutants caught, control logic  70%   18 of 20         18 of 20        18 of 20        18 of 20
lines covered                  90%   99.8%            99.8%           99.8%           99.8%
branches covered               90%   99.8%            99.8%           99.8%           99.8%
=============================  ====  ===============  ==============  ==============  ==============

The bench time is the sum of the Verilator wall times of the 12 runs in each sign-off run, on a shared machine.
test=qos grew from 12,684 to 59,527 cycles (1.1 s to 5.0 s), and its watchdog from 40,000 to 100,000. The other runs
are unchanged. The "before" columns were run on the same commit without this change. On the second draw the
survivors are now 7, 95 and 98, whose reasons stand in v01 and v03. The default draw's survivors are unchanged:
the SRAM wrapper's scan_en gate, bit 3 of slot_written and the APB bridge's launch.

Only the default and the second draw were run. The gate-level runs of the bench (gatesim) were not repeated with
the longer test=qos.
