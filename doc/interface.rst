noc_slice interface
===================

From outside, noc_slice is four AXI4 slave ports (s0 to s3) that take bursts from the NoC master units, two AXI4
master ports (m0 and m1) that drive the front ends of two DRAM controllers, an APB3 slave for its registers, and
clock, reset and scan pins. The AXI ports are synchronous to noc_clk and the APB port to apb_clk. Every burst is split
into sub-requests of at most one 64-byte line, each sent to the channel chosen by an address hash, and the responses
are returned at the west port in AXI order.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========= ====================================================
Port           Width Direction Function
============== ===== ========= ====================================================
noc_clk        1     in        datapath clock
apb_clk        1     in        APB clock, asynchronous to noc_clk
noc_rst_n      1     in        noc_clk domain reset, active low
apb_rst_n      1     in        apb_clk domain reset, active low
scan_en        1     in        scan shift enable
test_mode      1     in        selects the reset pins in place of the synchronized resets
scan_in        17    in        chain inputs
scan_out       17    out       chain outputs (stitched in the flow)
============== ===== ========= ====================================================

West ports
~~~~~~~~~~

Each port N (0 to 3) has the following pins, named sN\_ followed by the name in the table.

=========== ===== ========= ====================================================
Pin         Width Direction Use
=========== ===== ========= ====================================================
awvalid     1     in
awready     1     out
awid        6     in
awaddr      40    in        bits 3:0 ignored
awlen       4     in        beats - 1
awqos       4     in
wvalid      1     in
wready      1     out
wdata       128   in
wstrb       16    in
wlast       1     in        ignored
bvalid      1     out
bready      1     in
bid         6     out
bresp       2     out
arvalid     1     in
arready     1     out
arid        6     in
araddr      40    in        bits 3:0 ignored
arlen       4     in        beats - 1
arqos       4     in
rvalid      1     out
rready      1     in
rid         6     out
rdata       128   out
rresp       2     out
rlast       1     out
=========== ===== ========= ====================================================

East ports
~~~~~~~~~~

Each channel C (0 and 1) has the following pins, named mC\_ followed by the name in the table.

=========== ===== ========= ====================================================
Pin         Width Direction Use
=========== ===== ========= ====================================================
awvalid     1     out
awready     1     in
awid        7     out       {port, write tag}
awaddr      40    out       bits 3:0 zero
awlen       2     out       beats - 1
awqos       4     out
wvalid      1     out
wready      1     in
wdata       128   out
wstrb       16    out
wlast       1     out       last beat of the sub-request
bvalid      1     in
bready      1     out
bid         7     in
bresp       2     in
arvalid     1     out
arready     1     in
arid        7     out       {port, read slot}
araddr      40    out       bits 3:0 zero
arlen       2     out       beats - 1
arqos       4     out
rvalid      1     in
rready      1     out
rid         7     in
rdata       128   in
rresp       2     in
rlast       1     in        ignored
=========== ===== ========= ====================================================

APB port
~~~~~~~~

=============== ===== =========
Port            Width Direction
=============== ===== =========
apb_psel        1     in
apb_penable     1     in
apb_pwrite      1     in
apb_paddr       12    in
apb_pwdata      32    in
apb_prdata      32    out
apb_pready      1     out
apb_pslverr     1     out
=============== ===== =========

Budgets
~~~~~~~

Input and output delays are taken outside the block, from the mean clock arrival at the port registers, with a
minimum of zero.

========================================= ============= ============= =========
Pins                                      Input delay   Output delay  Clock
========================================= ============= ============= =========
s0\_ to s3\_                              380 ps        380 ps        noc_clk
m0\_, m1\_                                470 ps        470 ps        noc_clk
apb\_                                     4.5 ns        4.5 ns        apb_clk
resets, scan_en, test_mode, scan pins     45% of period 45% of period the mode's
========================================= ============= ============= =========

No path runs from an input pin to an output pin through logic only. Every AXI valid, ID and data output comes from a
flop. Every valid and ready output is also gated by a signal that falls with the reset pin of its domain.

Transactions
------------

Accepted bursts
~~~~~~~~~~~~~~~

A west burst is INCR, of full 16-byte beats, with AxLEN from 0 to 15 (1 to 16 beats). AxADDR[3:0] are ignored, and
beat i of a burst is at {AxADDR[39:4], 4'b0000} + 16 i. AxSIZE, AxBURST, AxLOCK, AxCACHE and AxPROT have no pins.
WLAST is ignored, because AWLEN counts the beats, and WSTRB is carried to the controller unchanged. W beats are taken
in AW order and may arrive before their AW. The slice never returns an error of its own, and every address is
accepted.

Splitting
~~~~~~~~~

A burst is split at every 64-byte line boundary into one to five sub-requests of one to four beats. With A = AxADDR
and N = AxLEN + 1, the first sub-request starts at beat A[5:4] of its line and has min(N, 4 - A[5:4]) beats. Every
later one starts at beat 0 of the next line and has the smaller of the remaining beats and 4. For example, A = 0x1030
and AxLEN = 15 give five sub-requests of 1, 4, 4, 4 and 3 beats on lines 0x40 to 0x44.

Channel hash
~~~~~~~~~~~~

The channel of a sub-request is the XOR of its address bits 39 down to g, where g is the value of GRANULE (6 to 12).
Bits below g are ignored, and all beats of a sub-request go to one channel. For example, with g = 6 address 0x40 goes
to channel 1 and address 0xC0 to channel 0. With g = 12 every 4 KB page stays on one channel.

Downstream requests
~~~~~~~~~~~~~~~~~~~

================== =========================================================================================
Field              Value
================== =========================================================================================
AxADDR             {A[39:6] of the sub-request's line, start beat[1:0], 4'b0000}
AxLEN              beats of the sub-request - 1
AxQOS              AxQOS of the burst
ARID               {port[1:0], read slot[4:0]}, read slot below ROB_SLOTS (24)
AWID               {port[1:0], write tag[4:0]}
WDATA, WSTRB       the master's beat, unchanged
WLAST              high on the last beat of each sub-request
================== =========================================================================================

On each channel and direction, at most one transaction is outstanding on a downstream ID at a time. A read slot is
reused only after the read of its last beat from the reorder SRAM has been issued, and a write tag only after it has
been released. Read slots and write tags are allocated lowest free first, as are the write slots at each egress.
While both outputs of an egress can take a request, one waiting queue entry is granted every cycle. An AR and an AW with the same ID value are unrelated. W beats leave in AW order, and AW may be issued
before the beats of its sub-request have arrived from the master.

Responses
~~~~~~~~~

R beats carry the burst's ARID, the data and RRESP of their downstream beat, and RLAST on the last beat of the burst.
RLAST from the controller is ignored, because the slice counts the beats of each read from its own ARLEN. One B is
returned for each burst, after the B of every sub-request has returned, with the burst's AWID and the numerically
largest BRESP of its sub-requests. mC_rready and mC_bready may be held low while the lane toward the addressed port is
full. A response is never dropped. When the response lanes from both channels to one port hold a response, the port's
reorder unit takes them in turn (round robin).

Line hash
~~~~~~~~~

The same-line checks compare a 12-bit line hash and a 4-bit beat mask. The hash is A[17:6] ^ A[29:18] ^ {2'b00,
A[39:30]} of the sub-request's line. Bit b of the mask is set when the sub-request covers beat b of its line. A false
match only delays a sub-request.

Ordering
--------

Every case in which two requests can meet on one address or on one resource is listed, with its outcome. A hold
delays the later sub-request at its port until the stated event, and the sub-request is then sent as usual.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - reads of one port and one AXI ID
     - R bursts return in AR order, and the beats of a burst in address order.
   * - reads of one port and different IDs
     - Order free. Bursts of different IDs may interleave at sub-request boundaries, never inside a sub-request.
   * - writes of one port and one AXI ID
     - B returns in AW order.
   * - writes of one port and different IDs
     - B order free.
   * - two reads of one port and one ID that share a beat (same line hash, overlapping beat masks)
     - Held until all data of the earlier read sub-request is in the reorder SRAM. The later read returns data no
       older than the earlier one.
   * - two reads of one port and different IDs that share a beat
     - Order free.
   * - two writes of one port, of any IDs, that share a beat
     - Held until the downstream B of the earlier write sub-request has returned. Bytes strobed by both end with the
       later data.
   * - two writes of one port that share a line but no beat
     - Order free.
   * - writes of different ports to one line
     - Order free.
   * - a read and a write to one line, from one port or from two
     - Order free. The read may return the data before or after the write. A master that needs the new data waits
       for B before it issues the read.
   * - sub-requests of one burst on both channels
     - Downstream order free. The two cases of one ID above still hold at the west port.
   * - sub-requests of different ports at one egress
     - Grant order follows the QoS arbitration and is otherwise free. Controllers may complete them in any order.
   * - a GRANULE write and a burst accepted at the same noc_clk edge
     - The burst may be split with either value.
   * - a GRANULE write while STATUS.IDLE is 0
     - PSLVERR, no effect.
   * - traffic when noc_rst_n falls
     - Every accepted transfer is dropped, and no R or B is returned for it. A write may or may not have reached
       memory.
   * - an APB access in progress when noc_rst_n falls, or one that starts in the window after a noc_clk reset
       given under Registers
     - PSLVERR, no effect. An access whose apb_pready rises at the first apb_clk edge after the fall may complete
       without PSLVERR, a read with the value from before the reset.
   * - an APB access in progress when apb_rst_n falls
     - The access ends without PREADY. A write may or may not have taken effect.

Resources
~~~~~~~~~

Every sub-request takes its resources before its header leaves the port, and a sub-request that waits for one stays
at its port. A waiting sub-request holds back the later sub-requests of its port and direction. The other direction
of that port and all other ports are not held, and a write that waits for its W data or a queue entry never stops a
read.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Resource
     - Count
     - Held from
     - Until
   * - read slot
     - ROB_SLOTS per port
     - the header is sent
     - the read of its last beat from the reorder SRAM is issued
   * - write tag
     - 32 per port
     - the header is sent
     - its downstream B has returned and the earlier tags of its AXI ID have been released; the last tag of a burst
       is also held while the port's B output is full
   * - egress write slot
     - 8 per port and channel
     - the header is sent
     - the read of its last beat from the egress SRAM is issued
   * - queue read entry
     - 2 per port and channel
     - the header is sent
     - the arbiter has granted it and handed it to the AR output
   * - queue write entry
     - 2 per port and channel
     - the header is sent
     - the arbiter has granted it and handed it to the AW output

When a resource runs out, the input register and skid of that channel fill and its ready pin falls. W beats wait in
the port's W input register and skid until the header of their sub-request has been sent, and wready falls while
both are full, for example when the beats arrive before their AW or wait for a write slot.

Registers
---------

The registers are 32 bits wide and decoded on apb_paddr[11:2]. apb_paddr[1:0] are ignored, unused bits read 0, and a
write takes the field's bits of apb_pwdata and ignores the others.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - GRANULE
     - [3:0]
     - 6
     - RW. The channel hash starts at address bit GRANULE.
   * - 0x04
     - QOS_HIGH
     - [3:0]
     - 12
     - RW. AxQOS at or above it is class 2.
   * - 0x08
     - QOS_MID
     - [3:0]
     - 4
     - RW. AxQOS at or above it, and below QOS_HIGH, is class 1.
   * - 0x0C
     - AGE_LIMIT
     - [7:0]
     - 64
     - RW. Cycles in the queue after which an entry is aged.
   * - 0x10
     - GROUP_LIMIT
     - [3:0]
     - 8
     - RW. Grants in a row to one direction within a class.
   * - 0x14
     - STATUS
     - [0] IDLE
     - 1
     - RO. IDLE is 0 from the acceptance of an address, or of a W beat ahead of its AW, until the last R or the B
       of its burst has been taken at the west port.
   * - 0x40 to 0x7C
     - reserved, base revision
     - 
     - 0
     - Reads 0, writes are ignored, OKAY.
   * - 0x40 + 8n
     - READ_RATEn, final revision
     - [7:0]
     - 0
     - RW. Tokens added to the read bucket of port n in every 256 noc_clk cycles.
   * - 0x44 + 8n
     - WRITE_RATEn, final revision
     - [7:0]
     - 0
     - RW. Tokens added to the write bucket of port n in every 256 noc_clk cycles.
   * - 0x60 + 8n
     - READ_BURSTn, final revision
     - [7:0]
     - 0
     - RW. Tokens that the read bucket of port n holds at most. 0 switches the bucket off.
   * - 0x64 + 8n
     - WRITE_BURSTn, final revision
     - [7:0]
     - 0
     - RW. Tokens that the write bucket of port n holds at most. 0 switches the bucket off.

QOS_HIGH, QOS_MID, AGE_LIMIT and GROUP_LIMIT may be written at any time and change only the order of grants. GRANULE
may be changed only while the slice is idle, and before memory holds data that must be kept, because a new value sends
existing addresses to the other channel.

The base revision keeps 0x40 to 0x7C reserved. In the final revision the range holds the bandwidth regulator's rate
and burst registers, where n is the port (0 to 3), and the buckets work as the specification describes under Final
revision. These registers accept every value and may be written at any time, also during traffic, and they change
only the order of grants. A write is in effect in the regulator, up to the classes that the arbiters use, before
apb_pready rises for it, with the clocks at their nominal periods.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Outcome
   * - write to GRANULE of a value outside 6 to 12
     - PSLVERR, no effect
   * - write to GRANULE while STATUS.IDLE is 0
     - PSLVERR, no effect
   * - write of 0 to GROUP_LIMIT
     - PSLVERR, no effect
   * - write to STATUS
     - PSLVERR, no effect
   * - read or write of any other offset outside the table
     - PSLVERR, no effect, read data 0
   * - access while noc_clk is in reset, or up to 3 apb_clk cycles after the bridge sees the noc_clk reset end
       through its two-flop synchronizer, which is at most six apb_clk edges after noc_rst_n rises
     - PSLVERR, no effect, read data 0

The bridge samples apb_pwrite, apb_paddr and apb_pwdata at the first apb_clk edge of the access phase.
apb_pready stays low in the access phase until the access has been performed in noc_clk. With the clocks at their
nominal periods, an access takes the setup cycle and five access cycles (four wait states): the request is performed
in noc_clk within the first apb_clk cycle, and the answer takes two synchronizer stages and the apb_pready register. An access answered with PSLVERR during
a noc_clk reset or in the window after it has one wait state. apb_prdata and apb_pslverr are valid while apb_pready is high.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - noc_clk reset alone (noc_rst_n)
     - apb_clk reset alone (apb_rst_n)
   * - when it falls
     - Every valid and ready output of the s and m ports falls at once, before any clock edge.
     - apb_pready falls at once.
   * - what it clears
     - All traffic state, and every register to its reset value. Everything in flight is dropped. In the final
       revision the rate and burst registers return to 0, which switches every bucket off.
     - The bridge, on both sides of its handshake.
   * - what it leaves
     - The APB side of the bridge, which answers accesses with PSLVERR.
     - The registers and all traffic, and in the final revision the buckets, which go on regulating.
   * - release
     - The block's synchronized reset releases at the second noc_clk edge after noc_rst_n rises, and the reset of
       every unit and the gating of the valid and ready pins at the fourth.
     - The synchronized reset releases at the second apb_clk edge after apb_rst_n rises.
   * - first transfer
     - Ready outputs rise at the fourth noc_clk edge after noc_rst_n rises. A transfer presented after the rise is
       accepted at the fifth edge.
     - An access whose setup phase starts in the first apb_clk cycle after release is performed, unless it falls in
       the window after a noc_clk reset.

Payload outputs (IDs, addresses, data and responses) are undefined while their valid is low.

Latency and rate
----------------

The testbench prints each figure as a FIGURE line with the name below. Rates are means over at least 6,000 cycles
of steady traffic.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Figure
     - Goal
     - Measured as
   * - request_latency_cycles
     - at most 8
     - Cycles from the noc_clk edge that completes an AR or AW handshake at a west port to the edge after which the
       matching valid rises at the east port, with no contention, for the farthest pairs (port 0 with channel 1,
       port 3 with channel 0).
   * - response_latency_cycles
     - at most 8
     - Cycles from the edge that completes an R handshake at an east port to the edge after which rvalid rises for
       that beat at the west port, under the same conditions, for a beat whose burst is not waiting behind an
       earlier one of its ID.
   * - read_beats_per_kcycle
     - at least 1950
     - R beats at the west ports per 1000 cycles, four ports reading evenly with line-aligned 16-beat bursts, random
       order of whole transactions (the beats of each downstream read back to back) and a round trip under 128
       cycles. With beats of different IDs interleaved the rate is lower and not specified.
   * - write_beats_per_kcycle
     - at least 1950
     - W beats accepted at the west ports per 1000 cycles, four ports writing evenly.
   * - mixed_beats_per_kcycle
     - at least 3900
     - R and W beats together per 1000 cycles, with reads and writes at once.
