Entiat-TMU interface
====================

Entiat-TMU is the complex FP16 tile multiply unit of one core. The core sends it decoded
instructions, loads its tiles one 512-bit row at a time, reads result rows back and reaches its
control registers over the register ring. This document gives everything that you can see at the
ports and registers. The arithmetic of an element is defined in the Entiat-TMU plan, section
Arithmetic.

Ports
-----

Every transfer is a valid and ready handshake. A transfer completes at a rising edge of the port's
clock at which valid and ready are both high. A sender holds valid and the data stable until the
transfer completes, and valid never waits for ready. A sender may drop valid while the domain of its
port is in reset. The block follows the same rules on its outputs.

Core clock domain, all on the west edge:

=================  =====  =====  ====================================================
Port               Dir    Bits   Use
=================  =====  =====  ====================================================
core_clk           in     1      core clock, 1.0 GHz (850 MHz in release 1.3)
core_rst_n         in     1      core reset, active low, asynchronous at the pin
op_valid           in     1      decoded op offered
op_data            in     32     op word
op_ready           out    1      op queue has room
tw_valid           in     1      tile write beat offered
tw_buf             in     3      target buffer
tw_slot            in     1      B slot
tw_row             in     4      row within the tile
tw_data            in     512    one row
tw_ready           out    1      tile write staging has room
cr_req_valid       in     1      C read request offered
cr_req_bank        in     1      C bank
cr_req_row         in     4      row of C
cr_req_ready       out    1      C read staging has room
cr_valid           out    1      C row returned
cr_data            out    512    one row of C
cr_ready           in     1      the core takes the row
scan_en            in     1      scan shift enable
scan_in            in     17     scan chain inputs
scan_out           out    17     scan chain outputs
=================  =====  =====  ====================================================

Ring clock domain:

=================  =====  =====  ==========  ==========================================
Port               Dir    Bits   Edge        Use
=================  =====  =====  ==========  ==========================================
ring_clk           in     1      north       ring clock, 200 MHz, asynchronous to core_clk
ring_rst_n         in     1      north       ring reset, active low, asynchronous at the pin
ring_in_valid      in     1      north       byte offered by the previous node
ring_in_start      in     1      north       the byte is the first of a packet
ring_in_data       in     8      north       byte
ring_in_ready      out    1      north       the node takes the byte
ring_out_valid     out    1      south       byte offered to the next node
ring_out_start     out    1      south       the byte is the first of a packet
ring_out_data      out    8      south       byte
ring_out_ready     in     1      south       the next node takes the byte
=================  =====  =====  ==========  ==========================================

In functional mode scan_en must be held at 0, and scan_in is ignored. Chains 0 to 15 are clocked by
core_clk and chain 16 by ring_clk. Chain contents are not defined.

Wide buses carry 32-bit fields in ascending order: field j of tw_data or cr_data is bits
32j+31 to 32j.

West-edge pin order
-------------------

The core's pins leave its partition in this order, from north to south, and the block's west edge
keeps it. Buses run from bit 0 in the north to their highest bit in the south.

=====  ==========================================================================
Group  Pins
=====  ==========================================================================
1      op_valid, op_ready, op_data[31:0]
2      tw_valid, tw_ready, tw_buf[2:0], tw_slot, tw_row[3:0], tw_data[511:0]
3      core_clk, core_rst_n
4      cr_req_valid, cr_req_ready, cr_req_bank, cr_req_row[3:0], cr_valid, cr_ready,
       cr_data[511:0]
5      scan_en, scan_in[16:0], scan_out[16:0]
=====  ==========================================================================

Instructions
------------

An op word is accepted into a queue of two entries. op_ready is high while the queue has room.

======  ===============  ===================================================
Bits    Field            Meaning
======  ===============  ===================================================
1:0     opcode           0 real part, 1 imaginary part, 2 and 3 reserved
2       a_bank           A buffer (A0 or A1)
3       b_bank           B buffer (B0 or B1)
4       b_slot           B tile within the B buffer
5       c_bank           C buffer (C0 or C1)
6       zero             start from zero in place of the stored C
31:7    reserved         ignored
======  ===============  ===================================================

The real-part instruction computes C[i][j] = C[i][j] + sum over k of (Are·Bre − Aim·Bim), and the
imaginary-part instruction computes C[i][j] + sum over k of (Are·Bim + Aim·Bre), for all 16 × 16
elements, with one rounding for each element. A[i][k] and B[k][j] are pairs, with the real part in
bits 15:0 and the imaginary part in bits 31:16. With zero set, the stored C is not read and +0 takes
its place.

An instruction issues when it is at the head of the queue, CTRL.enable is set, and its banks are
free as described under Ordering. It reads A and B for 16 × 256/LANES core_clk cycles and retires
when its last C word is written. LANES is the number of lanes, 8 in every release, and a figure in
parentheses is its value at 8 lanes: an instruction reads for 512 cycles. Each retire adds one to
ICOUNT. Back-to-back instructions on ping-pong buffers retire at most 16 × 256/LANES + 8 cycles
apart (520). The latency from acceptance to retire is not specified.

An op with a reserved opcode takes its place in the queue and is dropped when it reaches the head.
It holds no bank, writes nothing, sets neither STATUS.invalid nor STATUS.overflow and is not counted
in ICOUNT. It sets STATUS.dropped in the cycle that it leaves the head, so that the core's driver can
tell that an op was lost. Like any op at the head, it waits there while CTRL.enable is clear, and is
dropped, one each cycle, once CTRL.enable is set.

Clearing CTRL.enable stops issue. An instruction already issued runs to retire, queued ops wait,
and the op port keeps accepting until the queue is full.

Tile writes
-----------

One beat carries one row of one tile.

======  ========  =============================  =============================================
tw_buf  Buffer    Row contents                   Written as
======  ========  =============================  =============================================
0, 1    A0, A1    A[tw_row][k], k = 0 to 15      16 words, address {tw_row, k}
2, 3    B0, B1    B[tw_row][j], j = 0 to 15      2 words, address {tw_slot, tw_row, j / 8}
4, 5    C0, C1    C[tw_row][j], j = 0 to 15      8 words, address {tw_row, j / 2}
6, 7    none      ignored                        nothing
======  ========  =============================  =============================================

Field k or j of tw_data holds pair k or element j. tw_slot matters only for B. A beat to buffer 6
or 7 is accepted and dropped. The staging holds two beats, so the port takes the next beat while the
previous one is written into its buffer. tw_ready is registered and says only whether the staging
has room.

C reads
-------

A request names a C bank and a row. The block reads the row's eight words and returns them on
cr_data, element j in field j, in request order. The staging holds one request and one returned row,
so a new request can be accepted while the previous row waits for cr_ready. cr_req_ready is
registered and says only whether the staging has room.

Ordering
--------

The order in which the op, tile write and C read ports accept transfers is the program order of
each buffer. Transfers accepted at the same edge are ordered tile write first, then C read, then op.

* An op issues only when every tile write accepted before it to one of its buffers is in the macro,
  and every C read accepted before it from its C bank has read its row out of the macro.
* A tile write or C read that names a buffer used by an op accepted before it that has not released
  it waits in its staging until the buffer is released. The A and B buffers are released after the
  op's last read of them, the C buffer at retire. A later transfer to another buffer waits behind
  it, because each staging is in order.
* Tile writes and C reads of one C buffer keep their acceptance order. A C read returns the data of
  every tile write to its row accepted before it and of none accepted after it, whatever cr_ready
  does. The C macro never sees a read and a write of one address at the same edge.
* An op may accumulate into the C buffer of the op before it. The completion unit writes C in issue
  order, so the later op reads the earlier op's results.
* The B buffer is held as a whole: a write to the other slot of a B buffer in use waits too.

Register ring
-------------

The ring carries packets of six bytes. ring_in_start and ring_out_start are high on the first byte of
a packet and low on the others.

====  ===========  ============================================================
Byte  Field        Meaning
====  ===========  ============================================================
0     hop          0 addresses this node; every node forwards hop − 1 (mod 256)
1     command      bit 7 write, bit 6 done, bits 1:0 register, bits 5:2 kept
2     data[7:0]    write data, or read data in the reply
3     data[15:8]
4     data[23:16]
5     data[31:24]
====  ===========  ============================================================

A node receives a whole packet before it sends it on. A packet with hop 0 is performed here: the
node clears done, crosses the access into the core clock domain, and sets done in the reply only if
the core performed the access, and its reply leaves with hop 0xFF. A read reply carries the
register's value, or 0 if not done. A write reply carries the write data unchanged. Every other
packet is sent on with hop − 1 and its other bytes unchanged. Packets leave the node in the order
they arrived.

While the node holds a packet, ring_in_ready is low, so the ring stalls while an access crosses the
clock boundary. A byte with start high always begins a new packet: a partial packet is dropped with
no access and nothing sent on. Bytes that arrive with start low when no packet is open are dropped.

========  ========  ===================================  ============  ==========
Address   Register  Bits                                 Access        Reset
========  ========  ===================================  ============  ==========
0         CTRL      0 enable, 1 clock-gate enable        read, write   0x00000003
1         STATUS    0 sticky invalid, 1 sticky           read, write   0x00000000
                    overflow, 2 sticky dropped           1 to clear
2         ICOUNT    31:0 instructions retired            read, write   0x00000000
3         none      reads 0, writes ignored, done set
========  ========  ===================================  ============  ==========

Bits not listed read as 0. Clearing CTRL.clock-gate enable holds every clock gate of the block open.

Each access is performed in one core_clk cycle. The node raises its request at the first ring_clk
edge after the one that takes the packet's last byte, and two flops in the core domain take it, so
the cycle ends at the third core_clk edge after that ring_clk edge, or at the fourth if the first
one samples the request as it changes. The cycle thus depends only on when the packet arrives, not
on whether it reads or writes. A read returns the register as it stood before the cycle's flag
events and retire. A write is combined with the events of its cycle as follows:

* A flag that is set in the same cycle as a write that clears it stays set, so no event is lost.
* A write to ICOUNT in the cycle of a retire stores the written value. The retire is counted before
  the write, because you start a count by writing ICOUNT and the instruction that retires in that
  cycle was issued before the write.

STATUS.invalid is set when an element raises invalid and STATUS.overflow when a finite element
rounds to infinity (see the Entiat-TMU plan, section Arithmetic). STATUS.dropped is set when an op
with a reserved opcode is dropped at the head of the queue. Releases 1.0 to 1.2 lack STATUS.dropped,
and bit 2 of STATUS reads 0 there. Release 1.3 and later have it, with the behaviour given here.

Clock gates and macro enables
-----------------------------

The block has LANES + 5 clock gates on core_clk (13): one for each lane, and one each for the
operand feeder, the completion unit, the tile write staging, the C read staging and the ring
registers. CTRL and the op queue sit on the free-running clock. ring_clk has no gate. Each gate
passes a rising edge of core_clk when its enable was high in the cycle before that edge. The ring
registers' gate, behind which STATUS and ICOUNT sit, opens for a register access and for each event
that changes them: an element that raises invalid or overflow, the drop of an op with a reserved
opcode, and a retire.

With CTRL.clock-gate enable set (its reset value), scan_en low and the core reset low:

* G1. The lane gates pass the same edges.
* G2. The feeder gate passes one edge for each cycle in which an instruction reads A and B: 16 ×
  256/LANES edges (512) for each instruction with opcode 0 or 1, and none for an op with a reserved
  opcode.
* G3. Once the block has accepted no op, no tile-write beat, no C read request and no ring packet,
  and has handed over no C row, for 4,096 core_clk cycles, no gate passes an edge until the next of
  these. The 4,096 cycles cover the three instructions that can still read A and B after the last
  transfer (3 × 16 × 256/LANES cycles, 3,072 at 4 lanes), the completion of the last one and the
  staged transfers behind it.

With CTRL.clock-gate enable clear, every gate passes every edge. In shift, scan_en opens every gate.
During a core reset every gate is open, so the reset reaches the registers behind it.

The six macros are A0, A1 (fakeram7_256x32), B0, B1 (fakeram7_64x256) and C0, C1
(fakeregfile_128x64). Whatever CTRL.clock-gate enable is, and outside a core reset:

* M1. An instruction with opcode 0 or 1 enables its A macro (a_bank) and its B macro (b_bank) for
  read in the same 16 × 256/LANES consecutive cycles (512), and neither macro of the other bank on
  its behalf.
* M2. An instruction with opcode 0 or 1 reads its C macro (c_bank) 128 times, or not at all with
  zero set, and writes it 128 times, once for each word of two elements.
* M3. A tile-write beat writes its macro as many times as the table under Tile writes gives: 16
  words for A, 2 for B, 8 for C and none for buffers 6 and 7. A C read request reads its C macro 8
  times.
* M4. A macro is enabled for read or write in no other cycle. Over any stretch that begins and ends
  with the block idle as in G3, with no core reset inside it, each macro's read and write cycles
  number exactly what M1 to M3 give for the transfers accepted in that stretch, and an op with a
  reserved opcode adds nothing.

A core reset ends whatever was in flight, so these counts hold between core resets.

Resets
------

core_rst_n and ring_rst_n are asynchronous at the pins and synchronized by two flops in their own
domains. A domain's reset rises after the second rising edge of its clock that samples the pin low
and falls after the second rising edge that samples it high. Both clocks must run during a reset.
Outside a reset either clock may stop while its domain is idle: core_clk once the block is idle as
in G3 (section Clock gates and macro enables), ring_clk while the node holds no packet. The node
keeps forwarding while core_clk is stopped, but a register access waits, with the ring stalled
behind it, until core_clk runs.

* While a domain's reset is high, every ready and valid output of that domain is low, so no transfer
  completes. After the reset falls, ready outputs stay low for one more cycle and then rise. Valid
  outputs rise when there is something to send.
* A transfer that completes at the edge where the reset rises was accepted before the reset, and the
  reset discards whatever it started.

Core reset alone clears the op queue, the buffer scoreboard, the lanes, the completion unit, the
tile write and C read staging and the ring registers (to their reset values). The SRAM contents are
kept, so a tile or C row that was being written may be incomplete, and an instruction in flight
leaves its C buffer partly written, but each word (an A pair, half a B row, two C elements) holds
its old or its new value. The ring node keeps forwarding during a core reset. A register access
whose cycle (section Register ring) falls while the core domain's reset is high is answered with
done clear and read data 0, so the ring never stalls on it.

Ring reset alone drops the ring node's state and the packet in it. The core keeps running and keeps
its registers. An access that was crossing when the reset came is performed once in the core domain
or not at all. After the reset the node drops bytes until one arrives with ring_in_start high.

Core reset and ring reset together leave the block as at power-up, with unknown SRAM contents.
