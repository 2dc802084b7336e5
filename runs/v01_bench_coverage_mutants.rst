v01: bench, coverage and mutants on the RTL
===========================================

`make verify` on commit a8ea109 (the check that CI runs first) passed lock, design, bench, coverage and mutants.

==================================  =========  ===========
figure                              goal       measured
==================================  =========  ===========
read beats per kcycle               1950       2015
write beats per kcycle              1950       1995
mixed beats per kcycle              3900       3999
request latency (cycles)            8          7
response latency (cycles)           8          6
lines covered                       90%        99.8%
branches covered                    90%        99.8%
mutants caught, all                 85%        29 of 30
mutants caught, control logic       70%        18 of 20
==================================  =========  ===========

The first draw caught 24 of 30. Better tests were added for B-lane backpressure on both channels at once, every
read slot and write tag as a same-ID predecessor, QoS queues that mix both directions under GROUP_LIMIT 1, and
an OKAY check on every write's BRESP. They caught the survivors in the arbiter, the B lanes, the reorder unit's
head search and response store, and the port's tag claim.

Survivors that remain, and why no valid test reaches them:

- `noc_sram_128x64`, scan_en stuck at 0 in the write gate. The gate matters only when a beat is written while
  scan_en is high. The slice has no defined outcome for traffic during shift, and on a netlist a high scan_en
  shifts every flop, so a test of it could not pass at gate level.
- `noc_reorder`, bit 3 of `slot_written` stuck at 0 where the response of a beat is stored. No beat can arrive
  for a slot after its last one until the slot is allocated again, which clears the bits, so no controller that
  keeps AXI's beat count reaches it.
- `noc_apb_bridge`, `launch` inverted as the enable of the held write data. Under legal APB the write data is
  stable from the setup phase, so the value held is the same either way. A check that drove other data in the
  setup phase was removed, because that stimulus breaks the APB protocol.

On a second draw (`--seed 2`) the "all" figure was 25 of 30. Those survivors were aging of one queue entry as the
older side of a comparison, one tag-predecessor encoding, a ready bit and a reset stage that change only timing,
and the two above. runs/v03 has the tests that followed, and the second draw's figures on the RTL of 577c76b.
