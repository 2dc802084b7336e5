v03: tests for the second mutant draw
=====================================

`signoff run signoff/noc_slice.toml -j 4 --only lock,design,bench,coverage,mutants`, once on the default draw and
once with `--seed 2`, on the RTL of commit 577c76b with the bench of this change. The RTL and signoff/ are
unchanged. The new checks are rounds inside test=exhaust and test=qos, so the bench still has 12 runs.

On the RTL of 577c76b the second draw had moved from the one described in v01. It caught 24 of 30 mutants in all
and 17 of 20 in control logic, against 25 of 30 in v01. The survivors were:

    survivor 0 (all): rtl/noc_egress.sv:192: g_egress[0].u_egress.header[108] stuck at 1 in 'header[lane].qos < qos_high_local'
    survivor 7 (all): rtl/noc_sram_128x64.sv:17: g_egress[0].u_egress.data_high.scan_en stuck at 0 in '!scan_en'
    survivor 15 (all): rtl/noc_qos_arbiter.sv:52: the value after 'lower_first[pair_index(i, j)] <= 1'b1;' inverted
    survivor 19 (all): rtl/noc_reorder.sv:67: g_row[2].u_reorder.tag_match[19] stuck at 0 in 'index | ({5{onehot[i]}} & 5'(i))'
    survivor 27 (all): rtl/noc_port.sv:263: g_row[1].u_port.go[1] stuck at 1 in 'go[d] && offer[d] == TAG_W'(i)'
    survivor 30 (all): rtl/noc_reorder.sv:639: bit 25 of '~tag_kept' stuck at 0 in '|(~tag_kept)'
    survivor 95 (control): rtl/noc_sync.sv:16: g_egress_reset[1].u_egress_reset.u_sync.first_stage is never reset
    survivor 98 (control): rtl/noc_apb_bridge.sv:127: u_apb_bridge.launch stuck at 1 as the condition of 'if (launch) begin'
    survivor 105 (control): rtl/noc_reorder.sv:873: g_row[3].u_reorder.b_count_pushed[1] stuck at 0 in 'b_valid && b_ready ? ...'

Causes and new checks
---------------------

Survivor 0 gives a class 1 header on egress 0's cross-link lane class 0 for its first cycle in the queue. The
class is recomputed from the entry's register one cycle later, so the entry loses only the one grant that falls in
that cycle. test=qos now holds both outputs of a channel while the ports of the other two lanes queue four reads and
four writes of a lower class, releases them, and sends a read of a higher class from the remaining lane, 0 to 4
cycles later (QoS 8 over 3, and 13 over 5, from every port to both channels). The read must be granted in its first
cycle in the queue, so its request latency must equal that of the same read on an idle slice:

    BENCH FAIL cycle 8053: class at entry, channel 0 port 2 qos 8 over qos 3, 0 cycles after the release: latency 8, 7 when idle

Survivor 19 gives write tag 23 of port 2 the predecessor 18 instead of 19. The tag rounds of v01 had each tag's
same-ID successor eight tags on, with every B returned oldest first, so a wrong predecessor only delayed a release.
test=exhaust now sends pairs of writes of one ID on every pair of tags (earlier below later, 496 pairs in 97 rounds):
the earlier one's B is held on channel 1, the later one's returns on channel 0 with every other write of the round,
and the later one's B must not reach the master first. A round only holds pairs whose tags are not one bit away from
another pair's earlier tag, so a predecessor read with one bit wrong names a write that has already returned, or a
free tag, and the successor then leaves early or never.

    BENCH FAIL cycle 30584: s2 B id 34 addr 56ae6b29c0 before the response of its sub-request 0
    BENCH FAIL cycle 30677: tag pairs, round 13: port 2 released a B ahead of its same-ID predecessor

Survivor 30 drops tag 25 from the allocation ready of port 2 when no write is offered. With tag 25 the only free one
and no later release, the next write never leaves. test=exhaust now holds every tag but one on channel 0 for each
tag number, returns that one alone, and requires a new write on every port to take it and complete. The same round
then takes the tag again with a held B and checks that a write of the same ID on another tag waits for it.

    BENCH FAIL cycle 24046: write on tag 25, the only free one: ports have 2 2 1 2 B of 2

No mutant of either draw reached the last check of that round, so it was run on a damaged copy of the RTL kept
outside the repository. In the copy of rtl/noc_reorder.sv, a tag that holds the last sub-request of its write is
dropped from tag_match_live, which sets the head bit of a new tag:

    tag_match_live = tag_match & ~release_onehot;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_last[t]) tag_match_live[t] = 1'b0;
    end

Every new write is then head at once, so its B can leave ahead of its same-ID predecessor's. The bench was built
with the bench check's own Verilator command line, with the copy's RTL in place of rtl/, and test=exhaust was run
alone with the bench check's arguments:

    bench +verilator+seed+1 +test=exhaust +period_ns=0.943

The test ran without error up to the free-tag round on tag 0, failed there on all four ports, and stopped at the
error limit in the round on tag 1:

    BENCH FAIL cycle 13095: s0 B id 28 addr 0c900ab0c0 before the response of its sub-request 0
    BENCH FAIL cycle 13154: port 0: B of a write returned ahead of the one on tag 0, its same-ID predecessor

On the unchanged RTL the same test passes in 62,949 cycles.

Survivor 27 marks port 1's same-line entry for tag 30 whenever tag 30 is offered, whether or not a write takes it.
It shows only when a write waits while tag 30 is the lowest free one and then leaves on a lower tag. The entry then
keeps that write's line, and a later write to the line waits for a B that never comes. test=exhaust now does this for
offered tags 2 to 31: a write to one beat on tag 0 (B held on channel 1), fillers up to the given tag (B held on
channel 0), a second write to the beat that waits, the fillers returned, then the first write, and a third write to
the beat that must complete.

    BENCH FAIL cycle 33412: write held after tag 30 was offered and not taken: ports have 32 31 32 32 B of 32

Survivor 105 loses port 3's count of B between the release and the output while the master refuses them, and the
release then overruns the two spare entries. No test held BREADY low for long while many B were due. test=exhaust now
returns twelve B to every port while all four masters hold BREADY low for 60 cycles, then takes them at 30% and 100%.

    BENCH FAIL cycle 33501: s3 B id 19 and no write outstanding

Survivors left
--------------

Survivor 15 inverts the next value of the age bit of egress 1's entries 0 (port 0, read) and 10 (port 1, write),
so the bit toggles every cycle. It can be reached by a legal test, but it was not in the time of this change. The
order changes only when those two entries are the oldest two of one rank, with the older one's turn falling in a
cycle where the bit is wrong. With entries in between, the wrong bit leaves no entry grantable for one cycle, which
no check measures. A test needs, on each channel, every read entry and every write entry queued next to each other in
age in both orders (aged, or at GROUP_LIMIT 1), with the release at both cycle parities, and a check that the order
at the pins is the order of entry. mixed_round queues these entries but checks only the drain time.

Survivor 95 leaves the first stage of egress 1's reset synchronizer without its reset. That stage samples a constant
1, so the egress leaves reset one noc_clk edge early, at the third edge after noc_rst_n rises. No legal test can see
it. The egress's east pins are gated until the fourth edge by their own synchronizer, the ports and switches that
feed it are in reset until then, and the DRAM controllers are reset with noc_rst_n (integration notes, Clocks and
resets), so no R or B can be presented for a transaction the egress holds. The extra cycle starts from the reset
state with every input idle, and ends in it.

Survivors 7 and 98 are those of v01, with the reasons given there.

Figures
-------

=============================  ====  ===============  ==============  ==============  ==============
figure                         goal  default, before  default, after  seed 2, before  seed 2, after
=============================  ====  ===============  ==============  ==============  ==============
bench runs, all passing        12    12               12              12              12
bench time (s)                 40    9.7              15.2            8.2             14.4
mutants caught, all            85%   29 of 30         29 of 30        24 of 30        28 of 30
mutants caught, control logic  70%   18 of 20         18 of 20        17 of 20        18 of 20
lines covered                  90%   99.8%            99.8%           99.8%           99.8%
branches covered               90%   99.8%            99.8%           99.8%           99.8%
=============================  ====  ===============  ==============  ==============  ==============

The bench time is the sum of the Verilator wall times of the 12 runs in each sign-off run. test=exhaust grew from
13,012 to 62,949 cycles (7.2 s), and its watchdog from 30,000 to 100,000. test=qos grew from 6,360 to 12,684 cycles.
The default draw's survivors are unchanged: the SRAM wrapper's scan_en gate, bit 3 of slot_written and the APB
bridge's launch. On the second draw the survivors are 7, 15, 95 and 98.

Each new check failed on the mutant named above, and the check in the free-tag round that a later write of the same
ID waits for the held one failed on the damaged copy. Only the default and the second draw were run.
