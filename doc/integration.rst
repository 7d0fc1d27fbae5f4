Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan. Every figure
below comes from the sign-off run release-1.1 (runs/release-1.1.rst) unless it names another run.

Views
-----

``make handoff`` writes the views into build/tmu/handoff after a sign-off run of the same layout.
The views that the core links against and that hold no layout data are also committed under
views/, and sign-off confirms that they equal the views of the signed-off layout.

=====================  ===========  ========================================================
File                   Committed    How it is made
=====================  ===========  ========================================================
tmu.lef                views/       abstract of the routed layout: outline, pins, supply
                                    pins on M9, and every layer that the layout uses
                                    obstructed over the whole outline
tmu_SS.lib, _TT, _FF   views/       timing model of the routed layout with the finish stage's
                                    parasitics, each corner in a session of its own
tmu_func.sdc           views/       constraints of the functional mode, written by the timer
tmu_shift.sdc          views/       constraints of the scan shift mode, written by the timer
tmu_loops.rpt          no           per-lane accumulate-loop report at SS with 5% OCV on the
                                    sign-off parasitics
tmu.v                  no           routed netlist, scan chains included
tmu.spef               no           parasitics extracted from the routed layout
tmu.def                no           routed layout
tmu.gds                no           layout, with the macros as references to their own cells
=====================  ===========  ========================================================

The timing models come from constraints without the port driving cells, so that the core's own
drivers are not counted twice. Their delay arcs carry no derate, so give the block's cell the same
5% OCV as the rest of the core. The macros have typical views only, so every arc that passes a
macro is an estimate. The SDC views refer to clock pins of registers inside the block, so they serve
flat timing of the core with the routed netlist, not timing against the models.

Placement
---------

The block is 113.40 × 169.02 µm (19,166.9 µm²), 1.5 times as tall as wide. It was signed off in R0
only. Place it with its west edge toward the core's own logic.

=============  ===================================================================================
Edge           Pins
=============  ===================================================================================
west           all 1,114 core ports, in the pin order of the interface, on M4 and M6, about 0.3 µm
               apart
north          ring_clk, ring_rst_n and ring_in_* (13 pins), near the north-east corner
south          ring_out_* (11 pins), near the south-east corner
east           none
=============  ===================================================================================

The abstract obstructs every metal layer from M1 to M9 over the whole outline, so no wire of the
core may cross the block. M8 and M9 carry the block's own supply mesh, and the core joins its M9
straps, which are the supply pins. Chain the
blocks of neighbouring cores by joining the ring_out pins of one to the ring_in pins of the next,
so that the ring runs north to south through them.

Power
-----

VDD and VSS are the M9 straps of the block's mesh, at an 8 µm pitch and 4 µm over the lanes. The
block was signed off with bumps on a 50 µm pitch for each rail, the rails interleaved, each landing
on the M9 straps under a 16 µm pad, and with the straps under each pad as the feed points. At the
sustained workload it draws 53.9 mW, of which 35.2 mW is the macros' estimate and 18.8 mW the
logic (release 1.0: 55.7 and 20.5 mW), and the static drop is 2.51% on VDD and 1.97% on VSS at
0.7 V, against the specification's 3%. A
bump grid that leaves part of the block farther from its bumps than that arrangement raises the
drop, and the core's own drop adds to the block's.

Clocks and timing
-----------------

The insertion delays below are the mean clock arrival at the registers that the ports reach (1,634
on core_clk and 55 on ring_clk), and the skew is the largest distance of one of them from that
mean.

==========  ======  ===================  ======================
Clock       Corner  Insertion delay, ps  Skew at the port
                                         registers, ps
==========  ======  ===================  ======================
core_clk    SS      182.3                9.2
core_clk    TT      135.4                7.4
core_clk    FF      110.6                7.7
ring_clk    SS      109.4                0.6
ring_clk    TT      84.2                 0.4
ring_clk    FF      70.9                 0.6
==========  ======  ===================  ======================

Over all 7,707 registers of core_clk the skew is 21.5 ps at SS (``make clock-report``), and the
slowest clock edge at a register is 29.7 ps at TT. The macros are clocked 18 to 58 ps ahead of the
registers' mean at SS, on
purpose, so that their inputs need fewer hold buffers. Worst setup slack inside the block is +56.5
ps at SS and worst hold slack +11.7 ps at FF.

The port budgets are the specification's: 530 ps for the op port, 590 ps for the tile write port,
470 ps for the C read port and 2.5 ns for the ring, counted from the mean clock arrival at the
port registers. Every data port has one buffer between the pin and its register. The timing models
see only the clock at the block's pin, so a core that times the block by its models must launch and
capture its interface registers with the block's insertion delay added, or it reads the port paths
off by that much (see below). Hold has +11.7 ps of margin at FF, and flat timing at a top reads
hold inside a block a few picoseconds worse, so time the block flat with the core, or check the
core's hold against the FF model, before you fix the core's own hold.

Views read as the core reads them
---------------------------------

``make integrator-read`` reads the LEF and one timing model at a time around a one-instance top,
with the port budgets above, drivers of BUFx2_ASAP7_75t_L and loads of 5 fF, and compares each port
group with flat timing of the routed netlist on the sign-off parasitics. The pins stand on their
edges, in the interface's order, and the abstract and the models agree on all 1,138 signal pins.

Worst slack of each port group in ps, model read at the block's pin against flat timing, at each of
the three corners (TT joined in release 1.1):

===========  =================  =================  =================
Group        SS setup           TT setup           FF setup
             model / flat       model / flat       model / flat
===========  =================  =================  =================
op\_         44.0 / 228.6       207.2 / 345.4      301.5 / 407.0
tw\_         19.7 / 132.4       172.6 / 252.7      259.2 / 316.1
cr\_         178.4 / 263.5      325.6 / 396.5      409.0 / 470.6
ring_in\_    1808.3 / 1878.5    2014.2 / 2064.6    2128.1 / 2167.4
ring_out\_   1861.1 / 1814.4    2040.5 / 2025.9    2143.0 / 2142.4
scan\_       −15.5 / 185.0      162.0 / 310.0      261.9 / 381.4
core_rst_n   1165.5 / 1034.0    1182.5 / 1083.7    1191.7 / 1110.1
===========  =================  =================  =================

===========  =================  =================  =================
Group        SS hold            TT hold            FF hold
             model / flat       model / flat       model / flat
===========  =================  =================  =================
op\_         −95.9 / 70.0       −72.8 / 51.3       −61.4 / 40.8
tw\_         −101.9 / 63.9      −85.7 / 37.8       −79.8 / 21.5
cr\_         −111.0 / 54.1      −88.5 / 34.6       −78.3 / 23.1
ring_in\_    62.6 / 173.7       31.6 / 116.4       14.7 / 85.1
ring_out\_   59.5 / 168.7       25.6 / 108.5       7.8 / 76.8
scan\_       −113.7 / 48.7      −89.7 / 33.9       −83.2 / 18.4
core_rst_n   false path         false path         false path
===========  =================  =================  =================

The difference between model and flat timing is the block's insertion delay, which the top sees
only as latency inside the model. What remains is at most +4.6 ps at SS, +1.1 ps at TT and +0.7 ps
at FF on the model's optimistic side, against the read's tolerance of 10 ps: the
models were written with the finish stage's parasitics while sign-off extracts afresh, and the
model's hold tables are a little pessimistic at the core ports. The reset row keeps the delay of
the clock port's driver, which its bound counts.

Resets
------

core_rst_n and ring_rst_n are asynchronous at the pins and pass two-flop synchronizers inside the
block, one for each clock. Both clocks must run while a reset is low, for at least three cycles of
each clock, and each domain leaves reset two edges of its own clock after its pin rises. The ring
node keeps forwarding packets during a core reset. The interface gives what each reset clears.

Test
----

scan_en selects shift mode, in which both clocks run at 100 MHz. Chains 0 to 15 run from scan_in[n]
to scan_out[n] on core_clk with 481 or 482 flops, and chain 16 on ring_clk with 59 flops. The
chains are stitched by placement, so their order is that of the routed netlist, which
tests/scan/scan_chains.py traces. Every flop is a SDFHx1 with an inverting output, so a chain of odd
length inverts its data. Every clock gate is open while scan_en is high. In functional mode hold
scan_en at 0.
