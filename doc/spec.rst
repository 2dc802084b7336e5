noc_slice specification
=======================

noc_slice is one memory-access slice of the FPGA's network on chip. Four AXI4 slave ports on the west edge take
bursts from the NoC master units, and two AXI4 master ports on the east edge drive the front ends of two DRAM
controllers. Each burst is split into 64-byte sub-requests, and each sub-request is sent to one of the two channels,
chosen by an XOR hash of its address, through a column of four switches. Read data and write responses return
through the same column and are put back into AXI order for each ID at the port that issued them. Each channel has a
QoS arbiter with three classes, aging against starvation and grouping of reads and writes.

The block is built flat, as one level named noc_slice, in ASAP7. All 14 memories are the kit's fakeregfile_128x64
(128 words of 64 bits, one read and one write port). The datapath runs on noc_clk at 1.06 GHz (943 ps) at SS, 0.63 V
and 100 C, and the APB registers on apb_clk at 100 MHz. Two revisions are built in one outline with the same pins and
macro placement: base, described here, and final, which adds the bandwidth regulator of the last section.

What is seen at the pins and registers is specified, with every rule that verification needs, in the interface
specification (interface.rst). The integration notes (integration.rst) list what the chip must provide.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 6 64

   * - Unit
     - Module
     - Copies
     - Contents
   * - Port unit
     - noc_port
     - 4
     - AW, AR and W input registers, read and write splitters, channel hash, slot and tag requests,
       same-line write check, same-ID read check, egress credits, request lane registers, write records that
       steer W beats
   * - Reorder unit
     - noc_reorder
     - 4
     - ROB_SLOTS read slots over two SRAMs, per-ID order of slots, R release with three spare output entries,
       32 write tags with B merge and in-order B release, merge of the two response lanes
   * - Switch
     - noc_switch
     - 4
     - in rows 0 and 3 wiring only, in rows 1 and 2 the receiver skids, the merge toward the far channel, the
       cross-link registers and the registers toward the outer row
   * - Channel egress
     - noc_egress
     - 2
     - header and write-data input registers, 16-entry request queue, QoS arbiter, 32 write slots over three
       SRAMs, W sequencer, AXI4 master output registers, response lane registers and buffers, credit return
   * - Registers
     - noc_regs, noc_apb_bridge
     - 1
     - APB slave in apb_clk, handshake into noc_clk, configuration and status registers

Every macro and special cell sits behind a wrapper: noc_sram_128x64 (fakeregfile_128x64), noc_sync (two-flop
synchronizer) and noc_reset_sync. The common primitives are noc_skid (one held entry that passes a flit straight
through when empty, with ready from a flop), noc_pipe (register slice), noc_fifo and noc_rr_arbiter. Clock gates are
inserted by synthesis on register groups with a common enable.

ROB_SLOTS is the sizing parameter of the reorder unit. It is 24 and may be set from 24 to 32. The 7-bit downstream ID
and the 128-word SRAMs hold at most 32 four-beat slots, and 24 keeps a single port at one beat per cycle for round trips under 96 cycles (see
Rate). The first synthesis was made at 32 and the value was then reduced to 24 to bring the cell count nearer the
estimate (see Size).

Transactions
------------

Request side
~~~~~~~~~~~~

Every input channel of the block enters through a skid buffer and a register slice. The pin's ready then comes from
a flop and the other pins reach a flop through one multiplexer. Every output channel leaves through a skid buffer and
a register slice, which drive the valid and data pins from flops and let a ready pin pass at most two small gates
before its flops.

The read splitter and the write splitter each work on one burst at a time, in the order of acceptance. A burst is cut
at every 64-byte line boundary into one to five sub-requests of one to four beats, one per cycle. For each
sub-request the splitter forms the line address, the start beat, the beat count, the channel, a 12-bit line hash and
a 4-bit beat mask, and loads them into the split register of its direction.

From the split register, a read sub-request takes one of the port's read slots from the reorder unit. The free vector
is registered, and a free slot is found and marked busy in one cycle, which lets sub-requests issue back to back. A
write sub-request takes one of the port's 32 write tags and the lowest free of the port's 8 write slots at the egress
of its channel. Every sub-request also needs a queue entry credit of its direction at that egress. A sub-request that
holds everything it needs competes for the lane register of its channel, round robin between the read and the write
direction. Only sub-requests that already hold their credits compete, so a write that waits for W data or for a
credit never stops a read. A sub-request that waits holds back the later ones of its port and direction.

When a write header is sent, a write record with its channel, write slot, start beat and length is queued in the
port. W beats wait in the port's W input register until the record at the head of that queue names their
sub-request, and then go on the data lane of its channel. Each data flit carries its port, write slot and beat
number. The beats of one sub-request may be separated by other flits, and the port never holds a link for a stalled
W.

Two hazard checks run in the port before a header is sent, both on the line hash and beat mask:

* A write sub-request that shares a beat with an earlier write sub-request of the same port is held until the
  earlier one's downstream B has returned. The reorder unit reports the return by tag.
* A read sub-request that shares a beat with an earlier read sub-request of the same AXI ID is held until all the
  earlier one's data is in the reorder SRAM. The reorder unit reports this by slot.

A false match of the hash only delays a sub-request. The exact fold is given in the interface specification.

Egress side
~~~~~~~~~~~

Headers arrive on three lanes (the own row's port, the outer row's port and the cross link from the other half),
and the egress registers each lane on entry. Every header holds a reserved queue entry and the lanes serve different
ports, so all three can enter the queue in the same cycle, each into the entry that its port owns for its
direction. Write beats pass a skid and a register on each lane and are merged round robin by port inside the egress,
then written into the W SRAMs at {port, write slot, beat} through a write register. Every header and beat has a reserved place, so the
egress inputs never stall. The arbiter grants one entry per cycle into a grant register, and the entry is then handed
to the AR or AW output. The W sequencer keeps the write slots in AW order and reads each beat as soon as it has been
written, into a register and through a four-beat buffer to the W output. When the read of a slot's last beat is
issued, the slot is returned to its port with its number.

AW is issued when the arbiter grants the header, not when the W data is complete. A master that stalls W in the middle
of a sub-request therefore stalls the W channel of that controller, and with it the writes of every port to that
channel, until the beats arrive. Reads are not affected.

Response side
~~~~~~~~~~~~~

R and B from a controller enter through the same input structure as the west channels. The downstream ID gives the
port (bits 6:5) and the slot or tag (bits 4:0), and the response is placed in the lane from this channel to that port.
Each lane leaves the egress from a register, with a four-entry buffer in front of it that is bypassed when empty. The
buffers take the beats for a port that is busy with the other channel's beats, so that the controller's R channel
keeps moving.

The reorder unit registers each incoming R and B lane behind its skid, because the lanes come over long wires from
the egresses. It merges its two R lanes at one beat per cycle into a write register and from there into the SRAMs at
{slot, beat}, and counts the beats of each slot, because beats of one downstream ID return in order. RLAST from the
controller is not used.

The slots of one AXI ID are released in AR order. A slot becomes ready when it heads its ID and its first beat is
written, and the ready slots of different IDs are started round robin. Once started, a slot's beats are read from the
SRAMs as soon as each is written, so bursts of different IDs interleave only at sub-request boundaries. A slot is
freed when the read of its last beat is issued. Write tags collect the BRESP of each sub-request, and one B per burst
is released in AW order for each ID, with the numerically largest BRESP of its sub-requests.

Switch column and lanes
-----------------------

Port rows are numbered 0 (north) to 3 (south). Channel 0 leaves at switch 1 and channel 1 at switch 2. Requests move
only toward the middle rows and responses only away from them. Every lane is split into two sub-lanes with their own
handshakes, buffers and arbitration: header and data on the request side, R and B on the response side. A channel
can therefore take one header and one write beat, and return one R beat and one B, in the same cycle.

Each port has one request lane for each channel, leaving the port from its lane register. Rows 0 and 3 send both of
their lanes over their link to the middle row. At switch 1, the lanes of ports 0 and 1 for channel 1 merge round
robin into the cross link 1 to 2. The three header lanes toward egress 0 (port 1 local, port 0 from link 0 to 1,
ports 2 and 3 from the cross link 2 to 1) pass the switch unmerged and are registered in the egress, whose data merge
is round robin by source port. Each port therefore gets an equal share wherever it enters. Switch 2 mirrors switch 1 for channel 1.

Response lanes are point to point, one for every pair of channel and port. A port that cannot take a beat never
blocks another port's beats in the column.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pair
     - Request route
     - Response route
   * - port 1, channel 0
     - local at switch 1
     - local at switch 1
   * - port 0, channel 0
     - link 0 to 1
     - link 1 to 0
   * - port 2, channel 0
     - cross link 2 to 1
     - cross link 1 to 2
   * - port 3, channel 0
     - link 3 to 2, cross link 2 to 1
     - cross link 1 to 2, link 2 to 3

Channel 1 mirrors the table, with port 2 local at switch 2.

Every row crossing is a register at the sender and a noc_skid at the receiver, and the egress and the reorder unit
also register each lane behind its skid. The skid passes a flit straight through when it is empty, so a link
carries one flit per sub-lane per cycle and no combinational path crosses a row.
Where a unit's own output register drives a link, it is that link's register: the port's lane registers drive links
0 to 1 and 3 to 2, and the egress's response registers drive the link to the outer row of their half and the cross
link. The column itself adds one register for each remaining hop, in the middle switches. The cross-link register
follows the merge toward the far channel, and a skid and a register pass the far egress's responses on toward the
outer row. Switches 0 and 3 are wiring only.

Flit widths are 53 bits for a header, 151 for a write beat (port, write slot, beat, WSTRB and WDATA), 136 for an R
beat and 7 for a B.

Credits
~~~~~~~

Each egress queue has 16 entries, split statically: every port owns two read entries and two write entries on each
channel. The port keeps, for each channel, a read entry count, a write entry count and a vector of its 8 free write
slots. An egress returns credits to each port as one-cycle pulses of a 6-bit credit word from flops: a write slot
release with its 3-bit number, a read entry release and a write entry release when the granted entry is handed to its
output. At most one of each kind goes from one egress to one port per cycle. Credit words follow the response routes
and are registered at every row crossing.

Because every flit in the column already holds a place at the egress, no flit ever waits there, and a full queue
cannot block a lane. Because reads and writes own separate entries, writes held by a stalled W master or by a
controller that takes AW only with its data cannot take the entries that reads need.

QoS arbitration
---------------

Each queue entry gets a class from its AxQOS: class 2 when AxQOS is at least QOS_HIGH, class 1 when it is at least
QOS_MID, and class 0 (best effort) otherwise. Each entry counts its cycles in the queue, and an entry whose count has
reached AGE_LIMIT is aged. The class and the aged state are recomputed every cycle from the registers, so a register
write applies to entries already queued. An entry is eligible when the output of its direction can take it, to
avoid a controller that holds AWREADY low stopping the grant of reads. An output can take entries until it holds
three granted sub-requests of its direction (grant register, skid and output register). Every cycle the arbiter
grants one eligible entry, chosen in this order:

#. If any entry is aged, the oldest aged entry is granted, whatever its direction.
#. Otherwise the highest class present is chosen.
#. Within that class, only the entries of the current direction are candidates, while fewer than GROUP_LIMIT grants
   in a row have gone to that direction and the class holds one of them. Otherwise every entry of the class is a
   candidate.
#. The oldest candidate is granted.

The current direction is that of the last grant, and a grant of the other direction starts a new run. After reset the
current direction is read. Age order is kept in a 16 by 16 age matrix. Up to three headers enter an egress in one
cycle, one on each lane, and the matrix ranks them among themselves in a fixed order that is left free, so no test
depends on it. One grant per cycle serves both directions at full rate for 64-byte sub-requests, which need one grant
every two cycles.

Registers
---------

The APB registers are GRANULE, QOS_HIGH, QOS_MID, AGE_LIMIT, GROUP_LIMIT and STATUS (IDLE), with a reserved range for
the regulator of the final revision. Their addresses, reset values and error rules are in the interface
specification. noc_apb_bridge takes one APB access at a time in apb_clk and passes it to noc_regs in noc_clk by
toggling a request phase, which noc_regs answers by copying it into a served phase once the result is held. Address
and data stay stable while the request is up. Matching phases rather than levels keeps a reset of either side from
pairing an answer with the wrong request. noc_regs performs the access in one noc_clk cycle and drives the
configuration outputs. IDLE is the AND of the idle outputs of every unit, registered once in noc_clk.

Pipeline and latency
--------------------

Latency is counted from the clock edge that completes the handshake at one edge of the block (edge t) to the edge
after which the valid rises at the other, with no contention. The input register is loaded at edge t itself, because
the input skid passes through. The longest request paths lead to the far channel (ports 0 and 1 to channel 1, ports 2
and 3 to channel 0), and the longest response paths to the far outer row (channel 1 to port 0, channel 0 to port 3).

Request, port 0 to channel 1:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - t
     - port input register
     - s0_ar handshake through the input skid
   * - t+1
     - split register
     - line, beats, line hash, beat mask and channel
   * - t+2
     - port lane register, driving link 0 to 1
     - slot allocation, hazard and credit checks, read or write choice
   * - t+3
     - cross-link register 1 to 2 (switch 1)
     - receiver skid, round robin with port 1
   * - t+4
     - header lane register (egress 1)
     - receiver skid at switch 2, straight on to the egress
   * - t+5
     - queue entry with class and age
     - entry chosen by port and direction, class from AxQOS
   * - t+6
     - grant register
     - arbitration
   * - t+7
     - AR output register
     - entry select, m1_arvalid rises after this edge

Response, channel 1 to port 0:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - t
     - egress input register
     - m1_r handshake through the input skid
   * - t+1
     - response register of the lane to port 0, driving the cross link 2 to 1
     - ID decode, lane buffer bypassed
   * - t+2
     - register toward row 0 (switch 1)
     - receiver skid
   * - t+3
     - reorder lane register
     - receiver skid
   * - t+4
     - reorder write register, slot status
     - merge of the two lanes
   * - t+5
     - SRAM write, read address register
     - the slot becomes ready and is started
   * - t+6
     - SRAM read, beat attributes
     - SRAM clock to output
   * - t+7
     - R output register
     - SRAM data straight into the register, s0_rvalid rises after this edge

The read of a beat at t+6 always falls one edge after its write at t+5. Every request to the far channel takes 7
cycles and every request to the near channel 6, one register less in the column. The responses to the far outer row
take 7 cycles and all others 6. A write response takes at most 6 cycles on every pair, and 6 on the farthest. All
are within the limit of 8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Latency (cycles)
     - Derived
     - Measured
     - Limit
   * - request, farthest pairs
     - 7
     - 7
     - 8
   * - request, all other pairs
     - 6 or 7
     - 7
     - 8
   * - read response, farthest pairs
     - 7
     - 7
     - 8
   * - read response, all other pairs
     - 6
     - 6
     - 8
   * - write response, farthest pairs
     - 6
     - 6
     - 8
   * - write response, all other pairs
     - at most 6
     - 5
     - 8

The measured figures are the maximum over the pairs of each group in the testbench's latency run. The other pairs
include ports 1 and 2 to their far channel, so their request maximum is 7.

Rate
----

The rate is one beat per cycle each way on each channel port, for 64-byte sub-requests. The slice moves at most two
read beats and two write beats per cycle. Shorter sub-requests are limited by the arbiter to one request per cycle
on a channel.

The round trip of a read is the time its slot is held, from allocation to the read of its last beat from the reorder
SRAM. A slot is also held while its beats wait for the earlier slots of its burst and AXI ID, so the round trip
includes that wait. Let L be the controller latency from the AR handshake to the first R handshake. In the request
table the slot is allocated at edge t+2, and the AR handshake follows six edges later at the earliest. In the
response table the first beat is read from the SRAM five edges after its R handshake, the fourth beat three edges
after that, and the slot is free one edge later. A four-beat slot is therefore held for 6 + L + 9 = L + 15 cycles on the longest paths and L + 13
on the shortest. One slot carries four beats per round trip, and a port reading alone gets

   rate = min(1, 4 x ROB_SLOTS / round trip) beats per cycle,

which is one beat per cycle while the round trip stays under 96 cycles at 24 slots. The figures hold for
line-aligned bursts, because a line-aligned 16-beat burst takes 4 slots and an unaligned one 5.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - Traffic
     - Beats per cycle
     - Measured (per 1000 cycles)
     - Derivation
   * - four ports reading evenly
     - 2
     - 1979
     - Each controller R channel returns one beat per cycle. Each port needs 0.5, which its slots give while
       4 x ROB_SLOTS / round trip is at least 0.5, a round trip of up to 192 cycles.
   * - four ports writing evenly
     - 2
     - 1999
     - Each controller W channel takes one beat per cycle. Each port sends 0.5 beat per cycle, a quarter to each
       channel, with 8 write slots (32 beats) per channel held only until the beats leave the egress.
   * - reads and writes at once
     - 4
     - 3991
     - Each channel takes one header every two cycles (a quarter for each direction), one write beat on the data
       sub-lane and one R beat on the response lanes, each within one flit per cycle.
   * - one port reading
     - 1 while the round trip stays under 96 cycles
     - 945
     - By the formula above. With controller latencies of 60 to 80 cycles the wait for earlier slots of the same ID
       holds slots past 96 cycles, and the rate is about 950.
   * - one ID writing unaligned 16-beat bursts back to back
     - 1
     - 1000
     - The beat masks of consecutive bursts do not overlap, so no write is held.

The figures come from the testbench's workload run, as means over 6,000 cycles for four ports and over 1,000 cycles
for one port. Its four-port read phase has a controller read latency of 90 to 111 cycles, so the longest round trip
that the controllers present is 127 cycles, and its other phases 60 to 80 cycles. The unaligned writes were measured by its sameline run on one port.

Two further limits hold for a single port. The reorder unit merges its two lanes at one beat per cycle, which is also
the port's R rate. A queue entry credit is usable again about 8 cycles after its header leaves the port on the longest
paths (3 to the queue, 2 to the grant and hand-off, and 3 back through the credit registers and the port's count).
Two entries then carry at most 2 x 4 / 8, one beat per cycle, for one port, one channel and one direction. A port that
streams to a single channel (GRANULE 12 on one 4 KB page) has no margin left on the queue credits.

Read returns that meet at one port are absorbed by the lane buffers. Both channels may send to one port in the same
cycle, and the port takes one of them while the other waits in its own lane. The four-entry response lane buffers are
sized so that four ports reading evenly with random return order reach the read goal.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Memory
     - Copies
     - Address
     - Word
   * - reorder data, low and high
     - 2 per port, 8
     - {slot, beat}
     - R data [63:0], R data [127:64]
   * - egress write data
     - 3 per channel, 6
     - {port, write slot, beat}
     - W data [63:0], W data [127:64], {48 zero bits, WSTRB}

Both clocks of every SRAM are noc_clk, and the write mask is all ones. Addresses, data and enables come straight from
registers, and read data goes straight into a register. A read and a write of one address never fall in the same
cycle, because a word is read only after its status shows it written. The wrapper asserts this outside scan shift.
The wrapper holds both enables low while scan_en is high, so that shift never touches the arrays.

The SRAM Liberty view is typical only (0.7 V, 25 C). Sign-off derates it by 10%, but the kit's cells are 1.38
to 1.46 times slower at SS than at typical, so the design allows 320 ps (estimate) for the SRAM's clock to output at
SS, against 218 ps in the view. Every figure below that rests on the SRAM view is marked as an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Period
     - Domain
   * - noc_clk
     - 0.943 ns (1.06 GHz) at SS, 0.63 V, 100 C
     - all datapath, registers and the noc_clk side of the bridge
   * - apb_clk
     - 10 ns
     - APB side of noc_apb_bridge

The two clocks are asynchronous. The only crossings are the APB request and acknowledge handshake, the held address,
write data and read data, and the reset status used by the bridge. The handshake and the reset status pass through
noc_sync, and the held values are qualified by the synchronized handshake.

noc_rst_n and apb_rst_n are active low, asserted asynchronously and released through noc_reset_sync (two flops) in
their own domain. In noc_clk every port unit, reorder unit, switch and egress then has its own noc_reset_sync, fed by
the block's synchronized reset, so that no reset net crosses the die. The registers and the bridge take the block's
synchronized reset directly. All other flops, apart from those of the synchronizers, reset synchronously, because
ASAP7 scan flops have no asynchronous reset. Registers that hold only data are not reset.

Every valid and ready output is the AND of a flop and a gate signal. The gate signals come from separate two-flop
synchronizers, one for each west port and one for each east port, that are cleared directly by noc_rst_n and sample
the block's synchronized reset. They release on the same edge as the units, and no port accepts or offers a transfer
from the moment noc_rst_n falls, before any clock edge. apb_pready is gated in the same way by the synchronized
apb_clk reset. After noc_rst_n rises, the block's synchronizer releases at the second noc_clk edge and the units and
gates at the fourth, and a transfer presented then is accepted at the fifth. What a reset of each domain does on its
own is specified in the interface specification.

The modes are func and shift. Shift runs both clocks at 10 ns (100 MHz) with scan_en high. With test_mode high the
reset pin of each domain replaces every synchronized reset and every gate signal, which puts the resets under direct
control in test.

Scan
~~~~

Scan uses 16 chains on noc_clk and one on apb_clk, on the ports scan_en, test_mode, scan_in[16:0] and scan_out[16:0].
The RTL declares the ports and ties scan_out low, and the chains are stitched in the flow after global placement.
Every flop without an asynchronous set or clear is swapped for its SDFH scan twin, which has only an inverted output,
so each stage of a chain inverts. The synchronizer flops have asynchronous controls and no scan twin, and are left out
of the chains, so no chain passes through or ends on a synchronizer stage. The 40,036 noc_clk flops are split evenly,
which gives four chains of 2,503 flops and twelve of 2,502, and the apb_clk chain holds 59.

Each chain takes a column of the core, down its west half and up its east half, so that both ends lie near the
scan pins on the north edge. Within a half, the flops of one clock net follow each other, so that neighbours in a
chain share a clock branch and only the steps between branches need hold buffers in shift. Each scan_out pin is
driven by a buffer from the last flop of its chain. The test enable of every clock gate is scan_en, which keeps every
clock running in shift. The SRAM enables are held low during shift, as described under Memories.

Floorplan
---------

Size
~~~~

The unit estimates gave about 50,000 cells before scan and clock tree, about 21,000 of them flops. The design as
synthesized is 2.7 times that count. Yosys at SS with RVT cells gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Flops
     - Cell area (um2)
   * - ROB_SLOTS 32 (first synthesis)
     - 136,530
     - 38,970
     -
   * - ROB_SLOTS 24
     - 129,757
     - 37,881
     - 19,819
   * - ROB_SLOTS 24, pipelined for placement
     - 134,369
     - 40,249
     - 20,627

The estimate left out storage that the design needs for its function. The response lanes are point to point, one for
every pair of channel and port, and each has its register and a four-entry buffer of 136-bit R flits in its egress.
Each port keeps two same-line tables, one for writes by tag and one for reads by slot, with a line hash and beat mask
per entry. Hold registers sit at every input and output channel, at every row crossing and around every SRAM. The
difference is therefore function that the estimate did not count, and the outline is sized from the synthesized
design. ROB_SLOTS is 24, the lowest value of its range, because it gives the count nearest the estimate.

The starting utilization counts cells, taps and macros over the core at placement, with the scan flops swapped in.
The cells then take 24,306 um2, the taps 278 um2, and the 14 macros (8.36 x 33.6 um, 281 um2 each) 3,933 um2, 28,517
um2 in all. For 44% the core needs 28,517 / 0.44 = 64,800 um2. With the required aspect of 1.1 tall to 1 wide this
is 243.0 um wide by 267.3 um tall (64,954 um2), which gives 43.9%. The first core of 170 x 187 um was sized for the
50,000-cell estimate and started at 78% with the synthesized design. The second, 225.6 x 248.2 um, was sized before
scan and reached 49.9% once the scan flops were in. Both were replaced.

The area of the final revision is estimated under Final revision.

Placement
~~~~~~~~~

::

                  north: clocks, resets, scan, test_mode     apb_*
       +---------------------------------------------------------------------+
   s0  | port 0 | R0a> reorder 0 <R0b | sw0 |           registers            |
       |--------+---------------------+-----+--------------------------------|
   s1  | port 1 | R1a> reorder 1 <R1b | sw1 | E0a> <E0b E0c> |  egress 0     | m0
       |--------+---------------------+-----+--------------------------------|
   s2  | port 2 | R2a> reorder 2 <R2b | sw2 | E1a> <E1b E1c> |  egress 1     | m1
       |--------+---------------------+-----+--------------------------------|
   s3  | port 3 | R3a> reorder 3 <R3b | sw3 |                                |
       +---------------------------------------------------------------------+

   > and < mark the edge that carries an SRAM's signal pins.

Each port row is a band of 66.8 um (267.3 / 4), and every SRAM is centred in its band, which leaves about 16.6 um
above and below it. The port logic fills the first 38 um from the west edge, beside its pins. The kit's SRAM has all
signal pins on its west edge on M4, so the west SRAM of each reorder unit is mirrored (MY). The two stand at 17% and
42.5% of the core width and face each other across about 49 um that holds the reorder logic, and the reorder unit
reaches both pin edges without crossing a macro. The switch column follows, from about 104 to 126 um. In rows 1 and 2
the egress SRAMs stand from about 126 to 170 um, the first two facing each other across about 14 um and the third,
5 um behind the second, mirrored toward the egress logic, which fills the last 55 um against the east pins. The east part of rows 0 and 3 holds the registers and the egress logic
that does not fit in the middle rows.

Macros stand at least 5 um apart, and each has a keep-out of 1.08 um. Channels narrower than 10 um get soft blockages
that reach 3 um past their ends, so that the placer leaves their mouths open for routing, taps and buffers. The macro
obstructions cover M1 to M4, and M5 to M7 pass over them. Taps are placed every 25 um along each row, which keeps
every cell well within 30 um of a tap.

Column wiring
~~~~~~~~~~~~~

A request lane crossing a row boundary has 208 wires (header and data flits, each with valid and ready), a response
lane 147 and a credit word 6.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 15 15

   * - Boundary
     - Request lanes
     - Response lanes
     - Credit wires
     - Wires
   * - rows 0 and 1
     - 2 (port 0 to each channel)
     - 2 (each channel to port 0)
     - 12
     - 722
   * - rows 1 and 2
     - 2 (one merged lane each way)
     - 4 (each channel to the two far ports)
     - 24
     - 1,028
   * - rows 2 and 3
     - 2
     - 2
     - 12
     - 722

Vertical tracks on M3, M5 and M7 give about 64 per um (pitches of 36, 48 and 64 nm). The switch column, about 22 um
wide and free of macros, has about 1,410 of them. M5 and M7 over the reorder SRAM to its west and the egress SRAM to
its east add about 610 more (36.5 per um over 2 x 8.36 um). The 1,028 wires of the middle boundary then take about
half of the 2,020 tracks within reach, and the other half is left for local routing and the power straps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 35 15 30

   * - Edge
     - Pins
     - Count
     - Room
   * - west
     - s0 to s3, north to south, each in its own row band
     - 4 x 408
     - 2,260 tracks per band on M4 and M6, 18% used
   * - east
     - m0 above m1, in the middle half of the edge
     - 2 x 408
     - 4,520 tracks on M4 and M6, 18% used
   * - north
     - APB, clocks, resets, scan, test_mode
     - 121
     - M5 and M7, under 2% used

West and east pins use M4 and M6, north pins M5 and M7. Signals route on M1 to M7. SLVT cells are at most 28% of all
cells.

Timing budget
~~~~~~~~~~~~~

At SS a flop (SDFHx1) takes about 100 ps from clock to output and 35 ps of setup. The 5% OCV is taken as 47 ps on a
full-period path.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Deducted (ps)
     - Left (ps)
   * - period
     -
     - 943
   * - setup uncertainty and OCV
     - 30 + 47
     - 866
   * - flop to flop (clock to output and setup)
     - 100 + 35
     - 731
   * - SRAM read data to register (estimate)
     - 320 + 35
     - 511
   * - west input to flop (budget 380)
     - 380 + 35
     - 451
   * - east input to flop (budget 470)
     - 470 + 35
     - 361
   * - flop to west output (budget 380)
     - 100 + 380
     - 386
   * - flop to east output (budget 470)
     - 100 + 470
     - 296

A flop-to-flop stage has about 731 ps of logic and wire, about 18 mixed gate levels. SRAM read data has 511 ps
(estimate) for the wire and one multiplexer to its register. An SRAM input has 866 - 100 - 73 = 693 ps (estimate) for
the wire from its register, with the SRAM's setup taken as 73 ps at SS against 50 ps in the view. An input pin reaches
its first flop through one multiplexer of the input skid, or for a ready input through at most two small gates and the
buffer tree to the load enables of its output register (about 150 flops for W). The 361 ps of an east input is the
tightest of these. An output pin is driven from a flop through a buffer, and for a valid or ready also through the
reset AND gate. Port budgets count from the mean clock arrival at the port registers, so the skew of the port
registers matters at the ports, not the insertion delay. The middle switches meet the most wire and merge three inputs
on each request sub-lane, while a row hop is only about 62 um.

Power grid
----------

The grid uses the cells' rails, straps on M5 and M6, and a mesh on M8 and M9 whose M9 straps are the block's VDD and
VSS pins. The SRAMs' supply pins are horizontal M4 stripes across their full width, every 0.768 um. M5 straps run over
each SRAM and pick up every stripe they cross, and M6 straps join the M5 straps to the mesh.

Static IR drop is at most 3% on each rail, which is 21 mV of the 0.7 V supply at the typical corner of the analysis,
with 1.5 mW in each SRAM (2.1 mA, 21 mW for all 14). The M9 straps feed the mesh over the whole block. The drop is
therefore set mainly by the M5 and M6 straps and the via stacks near the SRAMs, where the current is densest. The
logic's power comes from the activity of the testbench's workload run.

Final revision
--------------

The final revision adds a bandwidth regulator to the QoS arbitration. Each port unit holds a token bucket for each
direction, eight in all, with a programmable rate and burst. While a bucket is over budget, both egresses treat its
port's class 1 and class 2 entries of its direction as class 0. The regulator changes only the order of grants and
never holds a sub-request back. With its registers at their reset values every bucket is off, and the final revision
behaves exactly as the base. The base omits the regulator until the DRAM controller owners approve the demotion rule,
and first samples ship on the base.

Token buckets
~~~~~~~~~~~~~

A token stands for one sub-request of one to four beats, so a line-aligned 16-beat burst costs four tokens and an
unaligned one five. Each bucket has an 8-bit level and an 8-bit fraction. In every noc_clk cycle RATE is added to the
fraction, and the carry out of that sum is a refill step, which adds one token to the level. A bucket therefore has
exactly RATE refill steps in every 256 cycles, at most one per cycle. A port moves at most one beat per cycle in each
direction, which is one full line every four cycles and needs RATE 64. Full-line traffic is thus regulated in steps of
about 265 MB/s at 1.06 GHz, and values above 64 matter only for shorter sub-requests.

A sub-request is debited at the edge that loads it into its port lane register (t+2 in the request table), where it
leaves the port for either channel. A read and a write can leave one port in the same cycle on different channels, and
each is debited from the bucket of its own direction. Debiting on departure charges every sub-request once, and never
while it waits in the split register for a slot, a credit or an earlier write.

In every cycle a bucket that is on forms its next level in this order, with a ninth bit so that no step wraps:

#. The level is clipped to BURST.
#. A refill step adds one token.
#. A sub-request that leaves in the cycle takes one token if the level is then not zero, and none otherwise, so a
   bucket never goes into debt.
#. The result is clipped to BURST.

A bucket therefore holds at most BURST tokens, and BURST is the number of tokens beyond its rate that a port can spend
after a pause. The largest burst is 255 sub-requests, about 16 KB of full lines. A refill step and a departure in one
cycle leave a full bucket full, and a refill step never wraps a full bucket at BURST 255 to zero. A sub-request that
leaves in the cycle in which a lower BURST or a switch-on takes effect takes its token from the new BURST.

A sub-request that leaves without a token sets the over-budget bit of its bucket, and the bit is cleared when the level
becomes non-zero. The sub-request that takes the last token leaves the bit clear, so a port that sends at its rate keeps
its classes, and only a port that sends beyond its rate and burst is demoted. BURST 0 switches the bucket off. An off
bucket is never over budget and its level is held at 255, so that a bucket switched on by a non-zero BURST is clipped to
it and starts full. A write of a lower BURST clips the level, and a write of a higher one leaves the level to refill. A
write of RATE changes the sums from then on, and the fraction gathered under the old rate is kept, so the next refill
step comes at the new rate. The fraction is cleared only by reset. The edge at which a write takes effect is given under
Pipeline. With RATE 0 a bucket never refills. Once BURST sub-requests have taken its tokens, the next one sets the
over-budget bit, which stays set until RATE is written with a non-zero value, BURST is written with 0, or noc_clk is
reset. A write of a non-zero BURST alone leaves the level at zero. The buckets have no part in STATUS.IDLE.

Demotion
~~~~~~~~

Each egress keeps a copy of the eight over-budget bits. The class registers of a queue entry (high and mid, which the
egress refreshes every cycle) are loaded as class 0 while the bit of the entry's port and direction is set, whatever its
AxQOS, both when the entry enters and when it is refreshed. Demotion therefore applies to entries already in the queue
as well as to new ones, and an entry regains the class of its AxQOS in the same way when its bucket refills. The rest of
the QoS arbitration is unchanged:

* An aged entry keeps its aged precedence, and its age counts on while it is demoted. An over-budget port therefore
  waits no longer than AGE_LIMIT allows, as in the base. With AGE_LIMIT 0 every entry is aged on entry and the
  regulator has no effect.
* Read and write grouping applies within the class that each entry has in the cycle. A demoted entry takes part in
  the grouping of class 0, and the run of grants in one direction counts every grant as before.

Note that the sub-request that sets the over-budget bit reaches the queue after the bit, so it waits as class 0 itself
unless a token arrives first. A port that keeps sending beyond its rate therefore has its classes back from each refill
step until a sub-request of that direction leaves without a token, both seen two cycles late at the egresses (see
Pipeline).

Rate over a window
~~~~~~~~~~~~~~~~~~

The pins show the regulator only in the order of grants, so the testbench counts tokens inside the block. While a bucket
is on, a sub-request takes a token exactly when the level after the refill step of its cycle is not zero (the order
under Token buckets). Take a window of W cycles that begins with the cycle in which the first sub-request leaves a
full bucket, in which the bucket is empty at least once, and in which the port sends a sub-request of that direction
between any two refill steps. The number of sub-requests that take a token in the window is then

   S(W) = BURST + floor((F + RATE x W) / 256) - L,

where F is the fraction in the first cycle (0 to 255) and L the level after the last (0 or 1). S(W) is therefore within
one sub-request of

   E(W) = BURST + floor(RATE x W / 256),

which is the figure that verification checks. With RATE 0, S(W) is BURST.

Registers and clocks
~~~~~~~~~~~~~~~~~~~~

The sixteen rate and burst registers are in noc_regs with the others. noc_regs writes them in one noc_clk cycle from the
access register that noc_apb_bridge loads in noc_clk, and the block's synchronized noc_clk reset clears them, so the
regulator adds no signal between the clocks. What a reset of either clock alone does to them is specified in the
interface specification. Each port unit copies its four values every cycle, as it copies GRANULE, and its buckets work
from the copies.

Pipeline
~~~~~~~~

A register write performed at noc_clk edge a reaches the buckets as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - a
     - RATE or BURST register (noc_regs)
     - access from the bridge
   * - a+1
     - copy in the port unit
     - wire from the registers to the port's row
   * - a+2
     - fraction, level and over-budget bit
     - first sum with the new RATE, level clipped to the new BURST

A write therefore reaches the grants at a+5 by the second table. The bridge answers at a+1, and apb_pready rises at
least two apb_clk periods later, after the two stages of its synchronizer and its register, which is about 21 noc_clk
cycles at the nominal periods. A write is thus in effect at the arbiters before apb_pready rises for it.

A change of a bucket at edge e, by a debit, a refill step or a clip, reaches the arbiters as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - e
     - level and over-budget bit (port unit)
     - next level compared with zero, departure without a token
   * - e+1
     - over-budget copy (each egress)
     - wire from the port to the egress, no logic
   * - e+2
     - high and mid of the port's entries of that direction
     - class from AxQOS, cleared while the copy is set
   * - e+3
     - grant register
     - arbitration, the first grant to use the change

With no register on the way, the grant at e+1 would be the first to use a change, so demotion and its end both take
effect two cycles late. A sub-request debited at t+2 enters the queue at t+4 on the near channel and t+5 on the far one,
when the copy already holds its debit.

The over-budget bits cross the die between the port's register and the egress's copy. The longest of them run from port
0, at the west end of row 0, to egress 1, at the east end of row 2, and from port 3 to egress 0. They cover about 150 to
210 um across and 100 to 170 um down, and up to about 440 um to egress logic placed in the outer rows. That is a whole
stage (731 ps, see Timing budget) for wire alone, as for the copies of GRANULE from the registers to port 3 and of the
QoS settings into the egresses, which the base already carries across the die between two registers. The copies of RATE
and BURST take the same kind of path. No timing exception is needed.

Plan of the change
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Change
   * - rtl/noc_regs.sv
     - The sixteen registers in the reserved range, read back on bits [7:0], every value accepted. New outputs
       regulator_rate and regulator_burst, indexed by port and direction.
   * - rtl/noc_port.sv
     - Inputs rate and burst and output over_budget, one of each per direction. The copies, the two buckets and the
       over-budget register, debited by go, the strobe that loads a port lane register, taken with the direction of the
       sub-request that it loads.
   * - rtl/noc_egress.sv
     - Input over_budget for every port and direction, its copy, and the demotion in the loads of high and mid.
   * - rtl/noc_qos_arbiter.sv
     - No change. The rank still comes from aged, high and mid.
   * - rtl/noc_slice.sv
     - The register outputs to each port unit, and each port's over-budget bits to both egresses. No new pins.
   * - tb/noc_slice_tb.sv, tb/noc_ref_model.sv
     - The tests below, the regulator's registers in the register checks, and a model of the eight buckets.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 12 30

   * - Signal
     - Module
     - Width
     - Reset
     - Source
   * - regulator_rate, regulator_burst
     - noc_regs
     - 8 per port and direction
     - 0
     - register, written by an access
   * - rate_local, burst_local
     - noc_port
     - 8 per direction
     - none
     - register, copied every cycle
   * - token_fraction
     - noc_port
     - 8 per direction
     - 0
     - register
   * - token_level
     - noc_port
     - 8 per direction
     - 255
     - register
   * - token_take
     - noc_port
     - 1 per direction
     -
     - go of its direction and a non-zero level after the refill step
   * - over_budget
     - noc_port
     - 1 per direction
     - 0
     - register, drives both egresses
   * - over_budget_local
     - noc_egress
     - 1 per port and direction
     - 0
     - register, copied every cycle
   * - demoted
     - noc_egress
     - 1 per entry
     -
     - the copy's bit of the entry's port and direction

The copies of RATE and BURST hold data only and are not reset, like the port's copy of GRANULE. noc_regs leaves reset
two edges before the units, so the copies hold the reset values before any bucket runs. go comes late in the cycle, so
the next level and the next over-budget bit are prepared for both outcomes and go picks one, as the port already does
for its credit checks.

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 12 16 20

   * - Logic (estimate)
     - Flops
     - Other cells
     - Area (um2)
   * - rate and burst registers, decode and read-back (noc_regs)
     - 128
     - 250
     - 67
   * - copies of rate and burst (4 port units)
     - 128
     -
     - 47
   * - fraction, level and over-budget bit with their updates (8 buckets)
     - 136
     - 800
     - 114
   * - over-budget copies and class loads (2 egresses)
     - 16
     - 140
     - 17
   * - repeaters on the 144 wires across the die
     -
     - 600
     - 48
   * - total
     - 408
     - 1,790
     - 293

Flops are counted as scan flops (SDFHx1, 0.365 um2) and other cells at 0.08 um2. The total is about 2,200 cells, 1.6% of
the 134,941 placed in r12, and raises the starting utilization from 43.4% to about 43.9% in the same core. The
requirements allow about 8% more logic, 1,920 um2 of the 23,994 um2 of cells in r12, which would start at 46.4%. Both
are within the limit of 48%. The requirements place most of that logic in the arbiter's priority term. Here the demotion
costs two gates on the loads of each entry's class registers, which the arbiter already reads, and most of the logic is
in the buckets and the copies. r12 grew from 43.4% at placement to 47.3% with the clock tree, repair and port buffers.
The same growth on the final revision gives about 47.8% (estimate), close to the 48% that the project's cell check
applies to the finished database, which the 8% allowance would exceed by about 2 points.

The 408 flops join the 16 noc_clk scan chains, about 25 more flops in each. The regulator adds no macro, no pin and no
crossing between the clocks.

Tests
~~~~~

Every test runs on the final revision against the model of the buckets, which follows the register writes and each
port's departures with the edges of the pipeline tables and must match every level, over-budget bit and copy in every
cycle. This comparison reads go, token_level, over_budget and over_budget_local by their RTL names and runs on the RTL.
On the netlists these names do not survive synthesis and scan insertion, so there the tests check what the pins show,
including the order of grants at the east pins in test=demote, and the log states that the comparison was left out.
Equivalence of each netlist with the RTL covers the regulator's logic on the netlists.

* test=demote. On each channel and direction, two ports queue class 2 sub-requests, and then class 1, behind an
  output that the controller holds. AGE_LIMIT is 255 and the output is released within 200 cycles, so that no entry
  is aged outside the aging check. The entries of the port to be demoted enter at least one cycle before the other
  port's. Its bucket has BURST 1 and RATE 0, and it sends one sub-request more than the bucket holds. Its entries,
  although older, are granted after the other port's. A write of RATE 255 then brings a refill step, after which they
  are granted first again. An aged entry of the over-budget port is still granted first, and grouping is checked
  with demoted entries in class 0. A port with BURST 1 and RATE 4 that sends one sub-request two cycles after each
  refill step, exactly its rate, never sets its bit.
* test=demote, level sweep. Every bucket is drained from BURST 255 at RATE 0 with one sub-request every six cycles,
  two ports at a time, while the buckets of the other two ports are off. Its level therefore falls one token at a
  time from 255 to 0, and the model checks that every bit of the level was seen high and low both in cycles in which
  a sub-request leaves and in cycles in which none does. The last two tokens are taken with the port's
  class 2 entries granted ahead of the other port's, and the next two sub-requests are demoted. A level that gained or
  lost a token on the way thus shows in the order of grants at the pins, also on the netlists.
* test=rate. RATE 1, 13 and 32 with BURST 1 and 32, on each port and direction in turn, with one-beat sub-requests
  so that the port sends between any two refill steps. Each setting is switched on from BURST 0, so that its bucket
  starts full, and the sub-requests that take a token in the 4,096 cycles from its first sub-request are within one
  of E(W). With RATE 200 and BURST 32, above what one direction of a port can send, the bucket never empties.
* test=burst. BURST 1, 16 and 255 with RATE 1. A bucket switched on starts full and its count follows S(W) from its
  first sub-request. At BURST 255 the bucket is left full across a refill step before its first sub-request, and
  stays full. BURST 0 never sets the bit under traffic at the full rate.
* test=burst with RATE 0. Exactly BURST sub-requests take a token, and the next one sets the over-budget bit. The bit
  stays set for 10,000 cycles and through a write of a higher BURST, until BURST is written with 0. Written back to
  its value, the bucket starts full.
* test=retune. RATE and BURST written during traffic. A lower BURST clips the level (also in a cycle in which a
  sub-request leaves), a higher one leaves it to refill, a new RATE changes the sums with the fraction kept, and
  BURST 0 ends the demotion, all before apb_pready rises for the write.
* test=reset. noc_rst_n alone in mid-traffic with every bucket on and some over budget. Afterwards the registers
  read 0 and no entry is demoted. Then apb_rst_n alone in mid-traffic, in the middle of a write of a rate or burst
  register, with the regulator active. That register then holds either its old or its new value, so the model
  follows both outcomes from the access and keeps the one that the read back confirms. The other registers and the
  buckets hold their values and the demotion goes on. After each reset an APB access and a transfer are presented in
  the first cycle after it ends, with the outcomes given in the interface specification.
* Every base test, with the registers at their reset values, gives the base's outcome and FIGURE values. test=apb's
  check of the reserved range is replaced by a write and read-back of each rate and burst register, which are then
  written back to 0.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The revision is a patch in eco/, which changes the files above in a copy of the base RTL and testbench. It is built on
the base's floorplan database with the same outline, pins and macro placement, and signed off with the same limits in
its own configuration, signoff/noc_slice_final.toml (level noc_slice_final), whose [frozen] table starts from that
database.
