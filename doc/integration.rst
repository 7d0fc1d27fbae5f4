Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan.

Views
-----

``make handoff`` writes the views into build/tmu/handoff.

=====================  ===================================================================
File                   Contents
=====================  ===================================================================
tmu.gds                layout, with the macros as references to their own cells
tmu.lef                abstract: outline, pins, routing obstructions on M1 to M7, supply
                       pins on M9
tmu_SS.lib, _TT, _FF   timing views, each written in a session of its own corner
tmu.v                  routed netlist, scan chains included
tmu.spef               parasitics extracted from the routed layout
tmu.def                routed layout
tmu_func.sdc           constraints of the functional mode
tmu_shift.sdc          constraints of the scan shift mode
=====================  ===================================================================

The timing views come from constraints without the port driving cells, so that the core's own
drivers are not counted twice. The macros have typical views only, so every arc that passes a macro
is an estimate.

Placement
---------

The block is 113.40 × 169.02 µm, 1.5 times as tall as wide. Place it in R0, with its west edge
toward the core's own logic.

=============  ===================================================================================
Edge           Pins
=============  ===================================================================================
west           every core port, in the pin order of the interface, on M4 and M6, about 0.3 µm apart
north          ring_clk, ring_rst_n and ring_in_*, near the north-east corner
south          ring_out_*, near the south-east corner
=============  ===================================================================================

Chain the blocks of neighbouring cores by joining the ring_out pins of one to the ring_in pins of the
next, so that the ring runs north to south through them. Routing over the block is blocked on M1 to
M7. M8 and M9 carry the block's own mesh.

Power
-----

VDD and VSS are the M9 straps of the block's mesh, at an 8 µm pitch and 4 µm over the lanes. The
block was signed off with bumps on a 50 µm pitch for each rail, the rails interleaved, each landing
on the M9 straps under a 16 µm pad. At the sustained workload it draws 55.7 mW, of which 35.2 mW is
the macros' estimate, and the static drop is 2.52% on VDD and 1.97% on VSS at 0.7 V (run
signoff-subnormal-c, as are the figures below). A bump grid
that leaves a corner of the block farther from its bumps than that arrangement raises the drop, and
the core's own drop adds to the block's.

Clocks and timing
-----------------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
core_clk insertion delay, SS and FF    192.9 ps and 121.1 ps to the registers, mean
core_clk skew at SS                    17.9 ps over 7,707 registers
ring_clk insertion delay, SS           109.6 ps over 59 registers, mean
macro clocks                           23 to 60 ps ahead of the registers at SS
setup slack, SS                        +75.3 ps
hold slack, FF                         +7.7 ps
=====================================  ============================================

The port budgets are the specification's: 530 ps for the op port, 590 ps for the tile write port,
470 ps for the C read port and 2.5 ns for the ring, counted from the mean clock arrival at the
port registers. Every data port has one buffer between the pin and its register. Hold has only
7.7 ps of margin at FF, so time the block flat with the core, or with its FF view, before you fix
the core's own hold.

core_rst_n and ring_rst_n are asynchronous and pass two-flop synchronizers inside the block. Both
clocks must run while a reset is low, for at least three cycles of each clock.

Test
----

scan_en selects shift mode, in which both clocks run at 100 MHz. Chains 0 to 15 run from scan_in[n]
to scan_out[n] on core_clk with 481 or 482 flops, and chain 16 on ring_clk with 59 flops. Every
flop is a SDFHx1 with an inverting output, so a chain of odd length inverts its data. Every clock
gate is open while scan_en is high. In functional mode hold scan_en at 0.
