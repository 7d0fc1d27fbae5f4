Entiat-TMU plan
===============

Entiat-TMU is the complex FP16 tile multiply unit of one server-CPU core for virtualized radio
access. The die carries 32 copies, one for each core, so the block is hardened once in ASAP7 and its
area counts 32 times. Release 3.0, which this plan describes, runs at 1.0 GHz (1.0 ns) at the SS
corner in a die 10% smaller than that of release 2.0 (section The compact outline). Release 2.0,
built from commit 395a887, is the same function and clock in 2.0's footprint, and release 1.3,
built from commit bf78e30, the 850 MHz part (1.176 ns) in that footprint.

Design
------

The core issues two instructions on tiles of 16 rows by 16 complex pairs. A pair is two FP16 values
in one 32-bit word, with the real part in bits 15:0. For every element of the 16 × 16 FP32 tile C,
the real-part instruction adds the sum over k of (Are·Bre − Aim·Bim) and the imaginary-part
instruction adds the sum over k of (Are·Bim + Aim·Bre), where A is A[i][k] and B is B[k][j].
The 32 products and C are added exactly and rounded once, so the result does not depend on the order
of the products. You reach the block through the ports, registers and register ring of the interface
specification (Entiat-TMU interface), which also gives the ordering rules and the resets.

Each element is computed by one lane, the feedback-accumulator processing element of "Hardware
Acceleration Technology of Matrix Multiplier Based on Systolic Array" (section 2.1). Its adder works
on an exact fixed-point grid in place of a floating-point adder, so the loop closes in one cycle
with no alignment or rounding. The tiles are double-buffered so that loads overlap compute, as in "A
Coprocessor for Double-Precision Floating-Point Matrix Multiplication" (sections 2.1 and 2.2).

The number of lanes, LANES in rtl/tmu_pkg.sv, is 8. An instruction takes 16 × 256/LANES cycles,
which is 512 at 8 lanes. You may set LANES to 4 only if first synthesis shows that 8 lanes land far
from the planned size. In the sustained workload, back-to-back instructions on ping-pong tiles
retire at most 16 × 256/LANES + 8 cycles apart (520 at 8 lanes).

The units are tmu_sequencer, tmu_feeder, tmu_lane, tmu_complete, tmu_tile_write, tmu_c_read,
tmu_ring and tmu_ring_regs, one module a file, under the top, tmu, which is the only level of the
design. Macros, clock gates and synchronizers sit behind wrappers (tmu_sram_a, tmu_sram_b,
tmu_sram_c, tmu_clock_gate, tmu_sync and tmu_reset_sync).

Pipeline
--------

The sequencer steps through row i, then column group h, then pair k. Every cycle it reads A word
{i, k} and B word {slot, k, h}, and lane n takes pair n of the B word, so the eight lanes work in
lockstep on columns 8h to 8h + 7 of row i. After 16 pairs every lane holds a finished element, and
the next element starts in the following cycle. With 4 lanes there are four column groups, and each
B word is read twice.

========  ============================================  ============================================
Stage     Work                                          Registered at the end
========  ============================================  ============================================
F0        sequencer step (i, h, k), addresses, enables  in the A and B macros
F1        macro read, 218 ps after the clock (typical)  A pair and B word, at the macro pins
F2        B bank select, A broadcast along the trunk    lane inputs (A pair, B pair, token)
L1        operand order, decode, shift counts, signs    four 10-bit fractions, shift counts, signs,
                                                        special bits
L2        exact 11 × 11 multiply of each product        two 22-bit products, shift counts, signs
L3        placement shift, inversion if negative        two placed 86-bit products
L4        acc = (first ? 0 : acc) + p0 + p1             accumulator and special bits
L5        load from the accumulator in the cycle after  result register
          the last pair of an element
Gather    one hop toward the completion unit            next result register of the chain
K1 to K7  split the sum, wait for C, unpack C,          C word, written with both elements
          place C, add, normalize, round and pack
========  ============================================  ============================================

For the real op p0 is Are·Bre and p1 is −(Aim·Bim). For the imaginary op p0 is Are·Bim and p1 is
Aim·Bre, so the lane swaps the B halves at L1. L3 inverts a negative product, and L4 injects the two
carries that complete the negations at bit 0, one in the empty carry position of the 3:2 compressor
and one as the carry-in of the adder. L4 is the accumulate loop and holds only the clear select, the
3:2 compression of the accumulator and both products, and the 86-bit carry-propagate add. L5 loads
from the accumulator register rather than from the adder, so the loop's carry chain does not reach
the result register, and a lane holds each sum LANE_DEPTH (6) cycles after its last pair reaches the
lane's inputs. Stages before L4 may be split when trial placement asks for it, because they only add
latency.

The multiply forms the exact product in L2 alone. Reducing the partial products to a sum row and a
carry row at L1 and adding them at L2 lifted the multiply path from +20.9 ps to +60 ps placed, but
cost 34 flops a lane and 263 µm² of cells, put the lane fences at 74.9% of their own cells and
logic power at 23.10 mW, over the goal of section Power (run grade-carry-save), so it was not kept.

The result registers form a chain that visits every lane once in floorplan order and ends at the
completion unit, so each hop joins two neighbouring lanes. At 8 lanes the completion unit takes one
sum a cycle for 8 cycles and idles for 8. It reads each C word so that the word is registered at the
macro pins when the first of its two elements arrives, and writes it once both are rounded. The
number of completion stages only sets latency, and the RTL has seven: K4 registers C placed on the
137-bit window with the sum's magnitude and the signs, K5 adds, K6 normalizes and K7 rounds. The
shift of C and the 137-bit add do not fit one cycle at 1.0 ns, and the unit has 16 cycles for every
8 elements, so the stage costs no throughput. The sequencer announces each column group to the
completion unit LANE_DEPTH + 2 cycles after its last read. An instruction retires when its last C
word is written, two cycles later than in release 1.3 (one in the lanes, one in the completion
unit), and the retire interval stays 512 cycles.

Arithmetic
----------

Each product, negated for the term Aim·Bim of the real op, is placed exactly on an 86-bit
two's-complement grid whose least significant bit weighs 2^-48 and whose sign bit weighs 2^37. The
smallest FP16 normal is 2^-14 with 10 fraction bits, so every product is a multiple of 2^-48. A
product of the 11-bit significands ma and mb with biased exponents ea and eb is
ma·mb·2^(ea + eb − 2) grid units. The largest product is 65504² = 4,290,774,016, and 32 of them give
137,304,768,512, below 2^37 = 137,438,953,472. Every sum of an element is therefore exact on the
grid, in both signs.

Each lane also keeps a NaN bit, a +Inf bit, a −Inf bit and an invalid bit, ORed over the 32 products
of the element. A product with a NaN operand, or of an infinity and a zero, sets the NaN bit and no
infinity bit. Any other product with an infinity operand sets the bit of its infinity, whose sign
includes the negation of the real op. Neither adds to the sum. FP16 subnormal operands read as zero.

C is an FP32 value and is read at its exact value, subnormals included. Only the FP16 operands read
subnormals as zero, and only a result is flushed (DR12). With op bit 6 set, C is not read and +0
takes its place. Opcodes 2 and 3 are reserved and have no effect. For opcodes 0 and 1
the completion unit applies the first rule that matches:

=====  ==================================================================  ==================
Rule   Condition                                                           Result
=====  ==================================================================  ==================
1      a NaN among the products or in C, or +Inf and −Inf both present     0x7FC00000
2      an infinity among the products or in C                              that infinity
3      the lane sum is exactly zero                                        C after the flush
4      sum + C is exactly zero                                             +0
5      otherwise                                                           sum + C, rounded
=====  ==================================================================  ==================

Rule 3 keeps the sign of a zero C and keeps a C far below the grid, which the window would otherwise
reduce to a sticky bit (DR2). A subnormal C under rule 3 is a subnormal result, so it becomes a zero
of its sign. Rule 5 rounds the exact sum + C to nearest, ties to even, at 24 significant bits with
an unbounded exponent. A rounded magnitude of 2^128 or more gives the
infinity of its sign and sets the overflow flag. A rounded magnitude below 2^-126 gives a zero of
its sign and sets no flag. The invalid and overflow flags set the sticky bits of STATUS.

Note that neither range case can occur. A nonzero sum lies between 2^-48 and 2^37 in magnitude, so a
nonzero exact total lies between 2^-72 and 2^128 − 2^103, the least value that rounds to 2^128.
STATUS.overflow therefore stays clear in every run.

Invalid is raised by any of the following, and a quiet NaN alone raises nothing:

* an FP16 signaling NaN operand (exponent 31, mantissa nonzero, mantissa bit 9 clear), whatever the
  other operand of its product
* an infinity times a zero, where a subnormal counts as zero
* both infinities present among the products and C
* C an FP32 signaling NaN, unless op bit 6 is set

Rule 5 adds C to the sum on a window of 138 bits, the grid extended by 26 bits at each end (least
significant bit 2^-74, sign 2^63). A C with bits below 2^-73, a subnormal C among them, is smaller
than 2^-50, while a nonzero sum is at least 2^-48, so their total is above 2^-49 and its last kept
bit lies at 2^-72 or above. The 26 bits below the grid therefore hold the kept bits down to 2^-72, a
guard bit at 2^-73 and a sticky bit at 2^-74. The bits of C below 2^-73 only tell whether the discarded part is zero, so they
are ORed into the sticky bit, which takes the sign of C, and the rounded result is that of the exact
total. A C of 2^63 or more lies above the window. Its neighbouring FP32 values are at least 2^39
away and the sum is below 2^37, so the sum acts as a sticky bit below C and the result is C. Any
other C fits the window exactly.

For example, products of 1 and 2^-24 give the lane sum 1 + 2^-24, halfway between two FP32 values.
With C = 0x00000001 (2^-149) the exact total is just above halfway and rounds to 0x3F800001, and with
C = 0x80000001 it is just below and rounds to 0x3F800000. With C = +0 it is a tie and rounds to
0x3F800000.

Memories
--------

The tiles are held in six macros of the kit. A B macro holds two B tiles in its two slots. Each A
and B macro has one port, so the sequencer reads one bank of each while the tile write port loads
the other. The C macros have one read and one write port.

==========  ==================  ============  ========  ============  ==============================
Instances   Macro               Size (µm)     Words     Address       Word holds
==========  ==================  ============  ========  ============  ==============================
u_a0, u_a1  fakeram7_256x32     8.36 × 42.0   256 × 32  {i, k}        A pair k of row i
u_b0, u_b1  fakeram7_64x256     33.25 × 46.8  64 × 256  {slot, k, h}  B pairs 8h to 8h + 7 of row k
u_c0, u_c1  fakeregfile_128x64  8.36 × 33.6   128 × 64  {i, w}        C elements 2w, 2w + 1 of row i
==========  ==================  ============  ========  ============  ==============================

Within a word, item m (pair or element) lies in bits 32m + 31 to 32m, as fields do on tw_data. The
six macros take 4,376 µm², and their pins lie on one edge, on M4. The kit ships an empty stub for
fakeram7_64x256 and a fakeregfile_128x64 model with other ports, so the models in rtl/macros/ follow
the LEF pins. The macros have a typical view only (read data 218 ps after the clock, 50 ps of setup
and hold on every input) and carry a 10% derate at every corner. Every figure that rests on their
timing or power is an estimate.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, at 56% utilization at global placement.
Utilization counts standard cells with scan flops swapped in, taps and macros over the core. No
synthesis or placement has run yet, so the cell figures below are estimates, to be replaced by those
of first synthesis in runs/. The outline is frozen from the measured figures at RTL freeze. Tree,
hold and repair buffers add at least 8,000 cells after global placement (about 580 µm², three
points), so the routed block is expected at 59 to 62%.

==============================  ==========  ============
Item                            Count       Area (µm²)
==============================  ==========  ============
logic cells                     44,000      3,700
scan flops (SDFHx1)             7,000       2,550
tap cells                       3,800       110
macros                          6           4,376
total at global placement                   10,736
core, 113 × 169 µm                          19,097
utilization                                 56.2%
==============================  ==========  ============

The 1,114 core ports stand on the west edge in the pin order of the interface specification: op port
(34 pins), tile write port (522), core_clk and core_rst_n at mid-height (2), C read port (521) and
scan (35). Over 169 µm that is 0.152 µm a pin, or 0.30 µm on each of M4 and M6. Half the pins go on
every sixth M4 track (0.288 µm, 160 µm for 557 pins) and half on every fourth M6 track (0.256 µm,
143 µm). The ring clock, reset and ring_in ports (13 pins) stand on the north edge and the ring_out
ports (11 pins) on the south edge.

A port band about 14 µm wide along the west edge holds the port registers in pin order. B0 (R0)
above B1 (MX) stand on the east edge with their pins facing west, so their read windows (the lowest
19.5 µm of each pin edge) meet near mid-height, and the B feeder registers sit just west of them.
A1 (MY) and A0 (R0) stand on the north edge facing each other across a channel that holds the A
feeder and opens south onto the lane trunk. C1 (MY) and C0 (R0) stand on the south edge in the same
way, with their channel opening north onto the completion unit. The corners above and below the B
macros hold the ring node and the ring_out registers, by their pins. A channel enclosed by macros on
three sides is not used.

The lanes fill the centre in two columns of four, with the trunk between them carrying the A
broadcast and the tokens. Each lane has its own region at no more than 70% local density, so that
its loop stays compact. A lane of about 4,000 cells with 550 scan flops takes 455 to 500 µm²
(estimate), so its region is 650 to 715 µm², near 26 × 25 µm. Eight regions take 5,200 to 5,700 µm²,
more than the 51 × 93 µm left between the port band, the B fronts and the A and C pairs, so the end
regions of each column reach up beside the A pair and down beside the C pair. Once you have the
measured lane area, the floorplan script sizes the regions from it.

Each macro keeps about 15 µm of placeable space in front of its pins for the write registers and
hold buffers. Every macro input needs hold at FF, and the figures below rest on the typical view, so
they are estimates.

===========================================  ==========
Hold at a macro input, FF                    ps
===========================================  ==========
hold in the macro view, with 10% derate      55
hold uncertainty                             8
required after the clock edge                63
flop clock to output, less 5% OCV            about 28
still to add                                 about 35
one BUFx2                                    11 to 13
===========================================  ==========

That is three buffers a pin, or up to five where the macro clock arrives 20 ps after the flop clock.
A B macro has 264 inputs, so it takes 790 to 1,320 buffers (58 to 96 µm²). Its write and control
pins span 27 µm, so its 15 µm front is about 410 µm² and holds the 256 write registers and the
buffers (about 190 µm²) at under 50%. An A macro has 42 inputs and a C macro 144. Clocking the
macros early enough that no hold buffers are needed is the alternative, checked at FF. Tile writes
are pipelined because only the compute reads are timing critical, and the B write bus crosses the
lanes on M5 to M7. Signals use M2 to M7, and M8 and M9 carry power only.

The completion unit has a fence of its own below the B macros, beside the last lane, sized from
synthesis at 70% like the lane fences.

The 1.0 GHz grade
~~~~~~~~~~~~~~~~~

Release 2.0 keeps the outline (die 113.40 × 169.02 µm, core 111.24 × 166.86 µm), the macros and
their places, the pins, the 12 µm port band and the rules that size the lane and completion fences.
What moved is the room that the grade's changes may take. A trial placement of the 1.3 function at
1.0 ns (run grade-trial) set these bounds, and the release layout (run release-2.0) holds them:

=====================================  =======  ======================  ======================
Figure                                 Bound    grade-trial             release-2.0
=====================================  =======  ======================  ======================
placement                              none     57.90%                  58.64%
placement with the spares              ≤ 60%    58.31%                  59.04%
after the clock tree                   none     58.74%                  59.56%
at global route                        none     59.14%                  59.86%
routed                                 ≤ 62%    not run                 59.87%
each lane fence, own cells             ≤ 71%    69.8 to 70.1%           69.8 to 70.7%, routed
completion fence, own cells            none     70.3%                   70.3%, on 1,004.6 µm²
=====================================  =======  ======================  ======================

The bounds rest on the trial's congestion. Its global route left no overflow after its extra rounds,
and only 0.7% of the die lay above 100% of what detailed routing can fill, tightest at 117% from
(76.4, 82.1) to (78.7, 84.4) µm, in front of the B macros' read windows. No gcell in the lane fences
was congested, and the layers were used at 9.9% (M2), 19.1% (M3), 20.1% (M4), 13.7% (M5), 15.5%
(M6) and 14.7% (M7). The lanes therefore route at 70% of their own cells with room to spare, and
71% keeps the point that repair adds to the sizing. The one tight area lies at the B windows, which
the grade's changes do not touch, so placement with the spares may reach 60%, about 310 µm² above
the trial, and the routed layout 62%, the top of the range that this section expects. Every change
of the grade records its flops and its area against these bounds. The completion fence grew with
the unit's new stage and now covers one site of the spare grid, which leaves 54 clusters. The
floorplan check judges placement with the spares against 60%. In release-2.0 the lane fences hold
72.0 to 73.0% once the buffers that the flow added inside them are counted.

The compact outline
~~~~~~~~~~~~~~~~~~~

Release 3.0 is release 2.0 in a die of 107.46 × 160.11 µm (17,205.4 µm², 10.2% under 2.0's
19,166.9 µm² and inside the specification's 17,250 µm²). The core is 105.30 × 157.95 µm, 1,950 sites
by 585 rows, inside the same 1.08 µm margin, and the die stands at 1.49 : 1. The RTL, the macros,
the clocks and the pins' order are those of release 2.0.

The outline takes 1,930 µm² out of the core, and the lanes can give up none of it, because the
loop is set by the wires inside a lane. Shrinking 2.0's arrangement would take the whole loss out of
the lane band, since the port band, the B front and the B pair fix its width and the A and C pairs
its height, and the lanes would sit at 91% of their room. The first figure of the 3.0 floorplan is
therefore the lanes' room: at least 5,640 µm² of lane fence, so that each lane's own cells (500 µm²,
4,002 µm² in all) stay at or under 71%. The rest comes from the areas that 2.0 placed sparsely. A
placement of the 2.0 netlist in 2.0's floorplan (run compact-content) measured them:

====================================  ==========  ===========  =======  =============================
Area in release 2.0                   Size (µm²)  Cells (µm²)  Filled   Held mostly
====================================  ==========  ===========  =======  =============================
port band, 12 µm                      2,002       953          47.6%    tile write 575, C read 238,
                                                                        port registers 122
B front beside the B pair, 14.25 µm   1,335       385          28.9%    feeder 136, tile write 109,
                                                                        ring registers and node 89
A channel, 15 µm                      630         97           15.4%    tile write 60, feeder 18
C channel, 15 µm                      504         149          29.5%    C wrappers 52, C read 39
corner above the B pair               1,227       15           1.2%     taps, ring reset synchronizer
completion fence                      1,005       702          69.9%    completion unit
====================================  ==========  ===========  =======  =============================

The port band is nearly half full, because the tile write staging and the C read unit sit between
the pins and the lanes, so it narrows by 1 µm only, to 11 µm (1,737 µm², 55% at 2.0's content). The
channels and the B front hold 15 to 30% and become 12 µm wide each, which still leaves each macro
input room for the write register and the three to five hold buffers that the Floorplan section
plans. The corner above the B pair held nothing but taps, and it now holds the A pair.

The arrangement keeps the data flow of release 2.0:

* The A pair stands on the north edge in the north-east corner. A0 (R0) stands directly above B0
  with its pins on the B pair's pin line, and A1 (MY) faces it across a 12 µm channel. The channel
  continues the B front to the north edge, so the feeder's A and B registers lie in one strip that
  opens onto the lanes along its whole length, and neither macro pair bounds the lane band from the
  north. The A broadcast leaves the top of that strip for the top of the trunk and runs down it.
* B0 (R0) above B1 (MX) stand on the east edge directly below the A pair. Their read windows meet
  at 69.1 µm, 11 µm below mid-height, because the A pair needs 42.5 µm above them. Lanes 1 and 6
  face the windows, and the farthest lane input lies about 90 µm away.
* The lane band runs from the port band to the B front over the core's full height, in two columns
  of four around the trunk. The bottom lanes (0 and 7) take the strips beside the C pair, and the
  top lane of the east column (4) takes the strip between the trunk and A1.
* The C pair stands on the south edge centred on the trunk, C1 (MY) facing C0 (R0) across a 12 µm
  channel that opens north onto the trunk. The completion unit's fence lies south of the B pair,
  from C0 to 4 µm short of the east edge, beside lane 7 where the gather chain ends. The strip at
  the east edge keeps the ring_out registers by their pins.
* The ring node has a fence of its own, a square of 84 µm² at the north-east corner under the
  ring_in pins, in the room east of A0. That room is closed on its west and south by A0 and B0, so
  the node's few wires cross the macros on M5 to M7, and the rest of it (about 950 µm²) holds only
  taps and a spare cluster. It is the price of keeping the A pair out of the lane band, and the
  outline still comes in under the specification's area.

==========================  =====================================  ==========
Element                     Place (µm, die)                        Area (µm²)
==========================  =====================================  ==========
port band                   x 1.08 to 12.08                        1,737
lane band, eight fences     x 12.10 to 61.13                       5,754.0
trunk, between the columns  x 33.59 to 35.75                       267
C1 (MY), C0 (R0)            x 20.31 and 40.67, south edge          562
completion fence            x 49.57 to 102.33, y 1.08 to 21.60     1,082.6
ring node fence             x 97.20 to 106.38, y 149.85 to 159.03  84.3
B front                     x 61.13 to 73.13                       1,124
B1 (MX), B0 (R0)            x 73.13, y 22.25 and 69.12             3,112
A1 (MY), A0 (R0)            x 52.77 and 73.13, north edge          702
==========================  =====================================  ==========

The trunk is placed where both columns get the same room. The east column loses the corner that A1
takes (378.6 µm² with its halo) and the strip beside C0 below the B pair that the completion fence
takes, so for a lane band from x0 to x1 over a core of height H, with the completion unit's height
h below the B pair and the C pair's width w with its halos, the trunk lies at
((x0 + x1)·H − (x1 − w/2)·h − A1) / (2H − h), here 34.67 µm, 1.94 µm west of the band's middle. Each
column is then shared out in whole rows, and the fences come out at 714.8 to 725.1 µm², 5,754.0 µm²
in all, holding the lanes' own cells at 68.9 to 69.9% (run compact-trial). The completion fence of 1,082.6 µm²
holds its cells at 65.2%.

The west pins keep release 2.0's order. Over the 153.95 µm between the 2 µm margins they alternate
between M4 and M6 at a target pitch of 0.1380 µm, with at least two tracks between pins of one
layer (0.096 µm on M4, 0.128 µm on M6), and a pin whose M6 track lies in front of an M6 strap goes
on M4. The pin script tightens the target pitch until the lowest pin clears the bottom margin. In
release 3.0 the pins run from 157.02 down to 3.34 µm, 645 on M4 and 469 on M6, as in 2.0.

Placement with the spares is expected at about 66% of the core, against 59% in release 2.0, since
the same cells stand in 10% less area. The trial placements of the 2.0 netlist in this arrangement
(runs/compact-trial.rst) set the floorplan check's bounds: placement with the spares at most 67%
(trial 65.77%) and the routed layout at most 69% (66.65% at global route), where no lane fence was
congested and the tightest gcells, at 114%, lay in the B front where the read windows meet.


Clocking
--------

==========  =============  ==============  ===============================
Clock       Period, func   Period, shift   Logic
==========  =============  ==============  ===============================
core_clk    1.0 ns         10 ns           everything but the ring node
ring_clk    5.0 ns         10 ns           ring node
==========  =============  ==============  ===============================

The clocks are asynchronous. Uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV on cells
and nets. Setup is met at SS (0.63 V, 100 °C), and hold at SS, TT and FF. The design is flat, with
tmu as its only level, so the timing of tmu is the flat timing and no level budgets are needed.
Hold at the macro pins takes the buffers planned under Floorplan.

The clock tree is built with a skew bound of 25 ps, 2.5% of the period, for skew alone and with its
cells at most 30 µm apart. Release 3.0 has 19.7 ps among its registers at SS and 12.6 ps at FF, at
a mean insertion delay of 232.7 ps (run release-3.0). Release 2.0 had 24.9 ps at 179.6 ps, and
the compact outline's timing-driven tree reached 35.5 ps (runs/compact-trial.rst). Sign-off's clock check
holds the port registers within 5% of the period or 30 ps of their mean arrival on ASAP7. RTL work
goes on until the placed slack at SS, with scan flops, clock gates, OCV and uncertainty, is +30 ps
or better, because the tree adds about 21 ps of skew and layouts of one netlist scatter by about
22 ps. Placement repairs setup with a 40 ps margin after it repairs slew and load, since synthesis
builds some adders as ripple chains that its own estimate passes and placement does not. Before
that repair the released netlist places at −4.6 ps on the multiply (fraction_l1 to product_l2) and
+0.1 ps on tw_valid into the sequencer (run release-norepair), so the +30 ps rule holds only after
the repair. The multiply's fix did not fit the power goal (section Pipeline), and synthesis, which
builds the loops to a 360 ps margin, relaxes the other paths by its own estimate. After the repair
release 2.0 placed at +68.2 ps, with its loops at +119.9 to +160.1 ps (``make place-report``, ideal
clocks, run release-2.0).

Every port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF. Every data port is registered in the
port band, so a port path is one flop, a buffer and a short wire. The external delays are those of
release 1.3, so each port path has 176 ps less inside the block than at 1.176 ns. tw_valid drives
the data-load enables of the two 512-bit staging entries, 1,024 flops over about 78 µm of the band,
so its buffer tree is planned rather than left to repair. Each entry's data load reads only
tw_valid, the registered ready and the tail pointer. A beat to buffer 6 or 7, or one offered in the
first cycle of a core reset, leaves its entry free, so the data loaded then is never written. In
grade-trial this path had +64.4 ps placed and +29.4 ps after the tree and repair, before the buffer
number, the core reset and the accept logic left it. In release 2.0 it is the worst endpoint of the
block at sign-off, +58.3 ps at SS to u_tile_write.entry_data, and the tile write gate's enable from
tw_valid has +97.9 ps, the least of any clock gate (run release-2.0). cr_ready reaches only the
control flops of the C read unit, and the 512-bit read-out register loads on a registered enable,
so cr_ready has no wide fan-out.

=====================  ==============  ====================
Ports                  External delay  Left inside
=====================  ==============  ====================
op\_                   530 ps          435 ps
tw\_                   590 ps          375 ps
cr\_                   470 ps          495 ps
ring_in\_, ring_out\_  2.5 ns          2.465 ns
all, in shift          5 ns            4.965 ns
=====================  ==============  ====================

The accumulate loop at SS, with LVT cells, is budgeted stage by stage:

=============================================  ==========
Loop at SS, LVT                                ps
=============================================  ==========
scan flop clock to output                      69
clear gate                                     25
3:2 compression, one full adder                76
bit propagate and generate                     43
seven prefix levels for 86 bits                245
sum                                            43
setup                                          25
logic                                          526
with 5% OCV                                    552
period less setup uncertainty                  965
left for wire and buffering                    413
=============================================  ==========

Wire and buffering, not logic depth, decide the loop. Launch and capture share the lane clock tree
down to its last buffers, so OCV on the clock costs only a few picoseconds. A lane loop is about
1,000 cells, so the eight loops take about 15% of all cells against the 35% SLVT cap, and they get
SLVT cells first. Synthesis builds each loop with 360 ps of margin, so that it leaves synthesis at
about 605 ps and placement keeps the rest for wires and buffers. Every lane's loop must keep +50 ps
or more at SS with OCV, with no exception on any loop path. The loop did not change from release
1.3, where it had +271.0 ps or more, so the shorter period alone takes it to about +95 ps. The
per-lane loop report gives the slack of every lane. In release 2.0 it reads, at SS with 5% OCV, no
exception and sign-off's parasitics (run release-3.0):

==========  ======  ======  ======  ======  ======  ======  ======  ======
Lane        0       1       2       3       4       5       6       7
==========  ======  ======  ======  ======  ======  ======  ======  ======
Slack (ps)  +130.7  +151.9  +147.0  +163.9  +148.8  +137.7  +169.1  +159.2
==========  ======  ======  ======  ======  ======  ======  ======  ======

The worst loop, lane 0, keeps +130.7 ps against the +50 ps that the grade must keep. Release 2.0
kept +81.1 ps in lane 6; the 3.0 tree matches the leaves of each lane's accumulator better.

The only crossings are the two reset synchronizers and the four-phase handshake between the ring
node and the ring registers. The handshake holds address, write flag and data stable while the
request is asserted, and read data and done while the acknowledge is asserted. Its held buses get a
maximum delay of one functional core_clk period (1,000 ps) in both directions, no more than one
destination period, because their data is used only after the request or acknowledge has passed both
synchronizer flops. Each reset pin is asynchronous and feeds only its synchronizer, so it gets a
maximum delay of one period of its clock (1,000 ps for core_rst_n, 5,000 ps for ring_rst_n) and no
hold check. No other multicycle or false path is set.

Resets and modes
----------------

Each reset pin passes tmu_reset_sync and acts as a synchronous reset in its domain, because no ASAP7
scan flop has an asynchronous reset. Each ready and valid output is ANDed with the inverse of the
synchronized reset of its domain (DR6). Every clock gate enable is ORed with that reset, so a reset
reaches the registers behind a closed gate, and CTRL sits on the free-running clock because it holds
the override for every gate (DR3). The handshake acknowledge follows the synchronized request in
every state, core reset included, and done is set only when the core performed the access (DR5).

The modes are func (scan_en at 0) and shift (scan_en at 1, both clocks at 100 MHz). Every flop is a
scan flop. The 16 chains on core_clk hold about 430 flops each and the one on ring_clk
about 100 (estimates), so no chain mixes clocks. Every clock gate is an ICG cell behind
tmu_clock_gate with scan_en on its SE pin, so every gate is open in shift. Gates cover each lane,
the feeder, the completion unit, the port staging registers and the ring registers.

Power
-----

Standard cells have M1 and M2 follow-pin rails. Straps on M5 and M6 reach the rails and the M4 pins
of the B macros. The A and C macros are 8.36 µm wide, so the core's M5 straps cross each of them
only once or twice a rail, and they get M5 straps of their own: 0.12 µm wide at a 1.08 µm pitch for
the pair of rails, joined to their M4 pins and to the M6 straps, 7 to 8 a rail over each macro. One
pattern for each orientation keeps these straps off the pin edge. M8 and M9 carry a mesh whose M9
straps are the supply pins. In release 3.0 its straps are 1.0 µm wide at a 4 µm pitch for each rail
over the whole core, which leaves the 1.0 µm that the kit asks between VDD and VSS beside metal
1 µm wide (M8.S.8, M9.S.8). Releases 1.3 and 2.0 had that pitch over the lane band alone and
1.6 µm straps at an 8 µm pitch elsewhere. In the compact outline the lanes reach the north edge
beside A1, where a separate dense band could not cover them, and the bumps at the west and east
edges land at x 3.73 and 103.73 µm, 2.65 µm inside the core, where an 8 µm pitch puts only one strap
of the rail under the pad. No signal uses M8 or M9, so the denser mesh costs no routing.

The macros' straps follow from the worst drop of release 1.3, VDD 2.51% at the VDD terminal of C0,
whose whole current went through one 0.12 µm M5 strap and its vias. That grid at 1.0 GHz reached
2.965% in sign-off (run grade-carry-save), against the limit below. The lane straps were 1.6 µm wide
in releases 1.0 to 1.2, which broke the spacing rule, and release 1.3 rebuilt them in metal.

The static drop must stay within 3% on each rail, which is 21 mV at the 0.7 V of the typical corner
where the drop is checked. Since tmu is the only level, the whole 3% is its own.

The core feeds the block through bumps on a 50 µm pitch for each rail, the two rails interleaved,
each landing on the M9 straps of its rail under a 16 µm pad. You give sign-off the straps under each
pad as the feed points, because feeding every strap would hide the drop (DR10). At least
two M9 straps of a rail lie under each pad. The core sets where the bumps fall on the block, so the
estimate takes the worst position.

The logic power at the workload, the macros' estimate apart, must stay at or below 23.0 mW. Release
1.3 drew 18.64 mW at 850 MHz, which is 21.9 mW at 1.0 GHz, so the goal allows about 5% more energy
for each instruction (11.8 nJ against 11.2 nJ). A register's clock pin costs about 1.1 µW at
1.0 GHz, so every change records the flops and the power that it adds (Entiat-TMU design review,
section The 1.0 GHz speed grade). Release 2.0 draws 22.38 mW of logic at the workload (run
release-2.0).

================================================  ==================================
Item                                              Figure
================================================  ==================================
macros (the specification's, at 1.0 GHz)          18.9 mW (4.71 a 64x256, 2.36 each
                                                  other)
logic (the goal)                                  23.0 mW
average density                                   2.2 W/mm²
current a rail at 0.7 V                           about 60 mA
bumps a rail on the core, by position             6 to 12
drop, release 1.3 at 850 MHz                      VDD 2.51%, VSS 1.97% (release-1.3)
drop, the 1.3 grid at 1.0 GHz                     2.965% (grade-carry-save)
logic, release 2.0 at the workload                22.38 mW (release-2.0)
drop, release 2.0                                 VDD 2.28%, VSS 1.38% (release-2.0)
logic, release 3.0 at the workload                21.71 mW (release-3.0)
drop, release 3.0, 4 µm mesh over the core        VDD 1.32%, VSS 1.30% (release-3.0)
================================================  ==================================

``make power-breakdown`` divides the logic power of release 2.0 at the workload by kind of cell
(run release-2.0):

==================================  =======
Kind                                mW
==================================  =======
flop clock pins                     6.76
logic                               5.36
flop data                           3.93
clock tree (257 cells)              3.42
logic repeaters                     1.54
repair                              0.77
port buffers                        0.28
clock gates                         0.14
hold buffers (1,189 cells)          0.13
spares                              0.05
all logic                           22.38
==================================  =======

By unit the lanes draw 1.54 to 1.61 mW each, 12.55 mW in all, the cells that layout added 4.75 mW,
the completion unit 1.76 mW, the tile write unit 1.73 mW, the feeder 0.80 mW, the C read unit
0.31 mW and the sequencer 0.12 mW. Sign-off puts the clock's power at 3.56 mW.

The plan first estimated the drop from a sheet model of the M8 and M9 mesh over the floorplan, with
the straps of each rail covering 12.5 to 25% of each layer and 25 to 40% over the lanes, and M8 and
M9 at the 0.40 Ω a square of M7, because the kit gives no figure for them. Sign-off's drop on the
routed layout, at the measured logic power of the workload, replaces it. In release 2.0 that drop
is 15.98 mV (2.28%) on VDD and 9.64 mV (1.38%) on VSS, and the worst VDD terminals are those of C1
and then C0 (run release-2.0). In release 3.0, with the same power in 10% less area, it is 9.27 mV
(1.32%) on VDD at C1 and 9.11 mV (1.30%) on VSS at C0, because the 4 µm mesh covers the whole core
and every pad lands on two or more straps (run release-3.0).

Spares
------

The base layers carry spare cells, so that a fix found after tape-out can be made in metal and vias
alone, without new base layers for the 32 copies on the die. A late fix in this design is most often
a mask or enable bit, a gate on a valid or ready, an inverted condition, a select, or a flag or
pipeline bit, so a cluster holds the cells below, 13 in two rows of 3.24 µm:

=====  ===================  =====  =======================================================
Kind   Cell                 Count  Serves
=====  ===================  =====  =======================================================
inv    INVx2_ASAP7_75t_R    2      an inverted condition, and with the AOI22 a 2:1 mux
nand2  NAND2x1_ASAP7_75t_R  2      a mask or enable bit, an AND with an inverter
nor2   NOR2x1_ASAP7_75t_R   2      a gate on a valid or ready, an OR term
xor2   XOR2x1_ASAP7_75t_R   1      a compare bit or a conditional inversion
aoi22  AOI22x1_ASAP7_75t_R  1      a 2:1 mux (with an inverter) or an AND-OR term
buf    BUFx2_ASAP7_75t_R    2      hold delay, or a repeater on a longer wire
flop   SDFHx1_ASAP7_75t_R   1      a flag, a pipeline stage or a copy of a register
tie    TIELOx1_ASAP7_75t_R  2      one a row, holding every input of that row low
=====  ===================  =====  =======================================================

The kit has no 2:1 mux cell, so an AOI22 and an inverter stand in for one. The sizes are the
smallest that the design itself may use, because its list of cells not to use bars the xp sizes.
Every spare is RVT: most of the logic is RVT, a metal-only fix cannot change a threshold flavour,
and RVT leaks least. A constant 1, when a fix needs one, is the output of a spare NAND2 left on its
ties.

Every register has a cluster within 22 µm, measured as the Manhattan distance from the register's
origin to the cluster's centre. Each fence box is divided into as few equal parts as keep every
point of a part within 20 µm of the part's centre, which leaves 2 µm for the cluster's legal place,
and each part gets a cluster. A cluster in a fence joins the fence's group. Outside the fences the
clusters stand on columns that follow the floorplan's strips, at the 16.2 µm pitch along each
column: one down the middle of the port band, one in the front of every macro's pin edge over that
macro's height, and one in each room between a macro or fence and the core's east edge. Points over
a fence or a macro are dropped. In release 3.0 that gives 50 clusters: four in lane 0, three in
lanes 4 and 7, two in each other lane, three in the completion unit, ten in the port band, six in
the B front, three in each of the A and C channels, three in the room east of A0 and two in the
strip east of the completion fence. Each is placed at the nearest legal place to its point, clear
of taps and macro halos, within 6 µm, and the placed cells around it are legalized again (they
moved 1 µm at most). In the compact trial the farthest register, u_c_read.word[2], lies 18.95 µm
from cluster 19 (run compact-trial-3). Release 2.0 had 54 clusters on a grid that started at the
core's west edge, and on the compact core that grid left no cluster in the B front and 388
registers out of reach (Entiat-TMU design review, CO2 and CR4).

Every input of a spare gate hangs on the tie cell of its row, and its output stays open. The spare
flop's D, SI and SE are tied low too. Its clock pin is on the clock net that most of the registers
nearest to its cluster hang on before the tree is built, so that a fix to those registers finds
their clock: the lane's gated clock in each lane fence, the gated clocks of the completion, tile
write, C read and feeder units beside them, ring_clk at the ring node, and the free-running core_clk
elsewhere. In release 3.0, 48 spare flops are on core_clk and 2 on ring_clk. The tree builder then
balances the spare flops with the registers around them. The spare flops are on no scan chain. The
chains are stitched and balanced in placement, before the spares go in, and an unused spare only
holds 0. A spare flop that a fix takes becomes a non-scan register, which the fix's record names;
its SI, SE and QN can be joined to a chain in the same metal change if the test program needs it.

The spare gates and ties are fixed and may not be touched by repair. The spare flops are fixed but
stay free for the tree builder, which will not take a sink that it may not touch, and repair finds
no timing path through them. The spare cells' names begin with spare\_, followed by the cluster,
the kind and an index (spare_29_inv_1). The cell count, the Vt mix and the power breakdown list them
apart, and ``make spare-map`` writes the spare map of the routed layout (instance, kind, place,
region, clock and whether it is free) to views/tmu_spares.tsv.

The 50 clusters hold 650 cells, about 1.1% of the standard-cell area, which is the usual order for
a block that may need several small fixes in each unit in its life. They add 0.4 points of
utilization (65.35% to 65.77% in compact-trial-3, 58.64% to 59.04% in release-2.0). In release 1.2 the 55 clusters leaked 0.08 µW
at TT and drew 43 µW at the workload at 850 MHz, nearly all of it the flops' clock pins, and the
tree's cells for them are counted with the tree (run release-1.2).

A metal-only change is written in eco/NAME/change.eco and built by ``make eco-metal ECO=eco/NAME``
(README, Metal-only ECO). Its RTL stays a patch, eco/NAME/rtl.patch, that ``make eco-rtl`` applies to
a copy of the base RTL, so that the base layers are always rebuilt from the RTL that made them.

Release 1.3 added STATUS.dropped this way, on the free-running clock, because the 1.2 base layers
had no spare flop on the ring registers' gated clock. In release 2.0 the flag is part of the RTL,
behind that gate beside the other flags, and every spare of the new base layers is free.

Verification
------------

The reference model (model/tmu_model.py) computes every element with exact integers under the rules
of Arithmetic, and model/gen_cases.py writes the directed vectors in tests/cases/. A vector file
holds 1,026 words: A (256), B (256) and C (256) row by row, the op word, the expected C (256) and a
flags word (bit 0 invalid, bit 1 overflow, bit 2 dropped). The files are generated and say so.

The self-checking testbench is written from this specification and the interface specification, and
checks every result against its own model. Its runs take under 40 seconds together:

========================  ==========================================================================
Run                       Checks
========================  ==========================================================================
test=workload             back-to-back instructions on ping-pong tiles with loads in flight,
                          FIGURE retire_interval and FIGURE lanes (DR11)
test=random               random tiles, both instructions, accumulate and start from zero, two seeds
test=vectors              every vector of tests/cases, with STATUS against the flags word (DR2, DR12)
test=ordering             port ordering, back-pressure, reserved encodings, CTRL.enable (DR1)
test=core_reset           core reset alone in mid-traffic, with gating on and enable clear (DR3, DR5)
test=ring_reset           ring reset alone in mid-packet, then a packet right after it ends (DR4)
test=reset_edges          a transfer on every port at the first edge of each reset and just after (DR6)
test=ring                 every register, forwarding, dropped and stray packets
test=accumulate           ops accumulating into the C buffer of the op before them
test=ring_events+dropped  ring reads and writes of STATUS and ICOUNT swept across the cycle of a flag
                          event and of a retire (DR13), then STATUS.dropped: each reserved opcode,
                          clears, CTRL.enable clear, resets, a read and a clearing write swept across
                          a drop, and bursts of reserved ops with gating on (DR14 to DR17)
test=accumulate           the accumulate run again from a random state of every register, memory and
                          bench variable, with the RTL assertions on
========================  ==========================================================================

Every run ends with an idle window of more than 4,096 core cycles. The bench is that of release 1.3
and is locked. Sign-off runs it at +period_ns=1.0, the first clock of design.json, and ``make
gate-check`` and the workload dump run it at 1.0 ns too. ``make gate-check`` runs the same bench on
the RTL with probes bound into the clock gate cells and the macro models, and checks the rules G1 to
G3 and M1 to M4 of the interface specification (section Clock gates and macro enables) in every run,
since no port shows them.

You run sign-off with ``signoff run signoff/tmu.toml``, against the specification's limits in
signoff/tmu.limits.toml. Every landing runs the lock, design, bench, coverage and mutant checks, the
flow through global placement, the equivalence of its netlist with the RTL and the early checks on
the placed design. The project's own scripts cover the scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the gate and macro check,
the per-lane loop report, the clock report, the exceptions of each mode, the views read as the core
reads them, the Vt mix, utilization and outline, pin sides, the signal pins against those of release
1.3 (``make pin-check``), and the floorplan and scan settings of the placed design. Each of them is
seen to fail on a bad input, most as a fault that sign-off plants. Flat timing across a hierarchy
needs no script, because tmu is the only level. ``make signoff`` rebuilds the block from a clean
checkout to GDS and runs all of these.

As built
--------

Release 3.0 is built on new base layers from the RTL under rtl/, which is that of release 2.0. The
table gives the measured figures of its release run release-3.0, sign-off of commit d58a660 from a
clean clone, with those of release-2.0 beside them. The die area is a limit of the specification.

======================================  ===================================  ===========================
Figure                                  Release 3.0 (release-3.0)            Release 2.0 (release-2.0)
======================================  ===================================  ===========================
core_clk                                1.0 ns                               the same
die                                     107.46 × 160.11 µm, 17,205.4 µm²     113.40 × 169.02 µm
core                                    105.30 × 157.95 µm                   111.24 × 166.86 µm
cells at synthesis, placed cells        40,071 with 8,016 flops,             the same netlist,
                                        44,549 placed                        44,899 placed
utilization                             65.73% at placement with the         59.04% and 59.87%
                                        spares, 66.58% routed
lane fences                             5,754.0 µm², 69.3 to 69.8% of own    5,719 µm², 69.8 to 70.7%
                                        cells
completion fence                        65.2% of own cells, 1,082.6 µm²      70.3%, 1,004.6 µm²
spare cells                             650 in 50 clusters                   702 in 54 clusters
setup slack at SS                       +64.5 ps                             +58.3 ps
hold slack at FF                        +10.5 ps                             +10.5 ps
core_clk insertion delay at SS          232.7 ps                             179.6 ps
register skew at SS                     19.7 ps                              24.9 ps
router markers                          0                                    0
threshold flavours, scan chains         RVT 86.9%, LVT 11.2%, SLVT 1.9%,     RVT 91.1%, LVT 7.4%,
                                        16 chains of 497 or 498 and 1 of     SLVT 1.5%, the same
                                        59                                   chains
accumulate loop slack at SS             +130.7 to +169.1 ps                  +81.1 to +135.6 ps
logic power at the workload             21.71 mW                             22.38 mW
power at the workload                   62.96 mW, 41.24 mW of it in the      63.63 mW, 41.25 mW of it
                                        macros (estimate)                    in the macros
static drop                             VDD 1.32%, VSS 1.30%                 VDD 2.28%, VSS 1.38%
======================================  ===================================  ===========================

Every check of sign-off and of the project passed in release-3.0. Equivalence proved all 8,016
registers and 527 outputs of the released netlist equal to the synthesized one. Against the RTL it
proved 7,706 registers, and the other 310 compare points, in the completion unit, showed no
difference in 64 random runs of 20,000 cycles. The bench passed its 16 runs on the RTL and 24 of 24
gate-level runs on both netlists, with 100% of 526 lines and 222 branches covered. The mutant
checks caught 29 of 30 and 19 of 20, the same two survivors as in 2.0, which ``make gate-check``
catches. DRC judged no marker, the draw holds 33,765 stock markers in 13 rules, and LVS is clean.

The weak points are these. The room east of A0 holds only taps and spares, the tree's insertion
delay is 53 ps longer than 2.0's, and DRC is sampled (runs/release-3.0.rst lists the windows that
no draw reached).

Release 2.0 changes the RTL of release 1.3 in four places: STATUS.dropped is in the RTL on the ring
registers' gated clock, the completion unit has a seventh stage, the lanes load their result from
the accumulator, and the tile write data load reads tw_valid and registered terms alone (sections
Pipeline and Clocking). They add about 236 flops in the completion unit, one a lane and one in the
sequencer. Releases 1.0 to 1.3 were built at 1.176 ns, 1.3 as a change in metal on the base layers
of 1.2 (commit bf78e30).

Release 1.1 recovered logic power at the same function, clock, outline and workload
(runs/power-recovery.rst), and its method stands. Synthesis reads the bench's workload and prices
its power, and may use RVT cells, which it takes for most of the logic and the registers; placement
and repair price the same workload; repair aims 30 ps beyond the clock at SS, so that the slower
cells keep the margin. The floorplan takes the frozen core as given rather than sizing it from the
netlist. The lane fences stay sized from synthesis at the 70% of the Floorplan section; placement
repair and the tree add 0.5 to 2 points inside them, and the floorplan check judges each lane's own
cells at 70% with a point for repair, and reports the rest.

The planned size was corrected to the measured 41,880 placed cells of release 1.0. The 51,000 of the
requirements and of the Floorplan table were an estimate made before any synthesis, and the block
already has eight lanes, the largest lane count that the specification allows. The difference lies
in the lanes: first synthesis mapped the eight of them into 24,480 cells against the 32,000 assumed
(runs/synth-first.rst), while the other units came out near their estimates. No logic was added or
removed for size. The Floorplan table stays as the record of what was assumed, and the cell-count
check still holds the block to the 51,000 of the estimate, as its ceiling.

The M8 and M9 mesh stands at a 4 µm pitch over the whole core (an 8 µm pitch, and 4 µm over the
lanes, up to release 2.0), and each bump feeds the M9 straps under its pad at points 4 µm apart. With one feed point a bump and a 12 µm mesh the drop
read 4.70%, as DR10 foresaw (runs/signoff-clean-checkout.rst).
