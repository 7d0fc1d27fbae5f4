Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan. Every figure
below comes from the sign-off run release-1.0 (runs/release-1.0.rst) unless it names another run.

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
sustained workload it draws 55.7 mW, of which 35.2 mW is the macros' estimate, and the
static drop is 2.52% on VDD and 1.97% on VSS at 0.7 V, against the specification's 3%. A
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
core_clk    SS      192.6                6.9
core_clk    TT      146.0                6.2
core_clk    FF      121.2                7.3
ring_clk    SS      109.7                1.6
ring_clk    TT      83.6                 1.1
ring_clk    FF      69.4                 0.8
==========  ======  ===================  ======================

Over all 7,707 registers of core_clk the skew is 17.9 ps at SS. The macros are clocked 23 to 60
ps ahead of the registers at SS, on purpose, so that their inputs need fewer hold buffers. Worst
setup slack inside the block is +75.3 ps at SS and worst hold slack +7.7 ps at FF.

The port budgets are the specification's: 530 ps for the op port, 590 ps for the tile write port,
470 ps for the C read port and 2.5 ns for the ring, counted from the mean clock arrival at the
port registers. Every data port has one buffer between the pin and its register. The timing models
see only the clock at the block's pin, so a core that times the block by its models must launch and
capture its interface registers with the block's insertion delay added, or it reads the port paths
off by that much (see below). Hold has only +7.7 ps of margin at FF, so time the block flat with
the core, or check the core's hold against the FF model, before you fix the core's own hold.

Views read as the core reads them
---------------------------------

``make integrator-read`` reads the LEF and one timing model at a time around a one-instance top,
with the port budgets above, drivers of BUFx2_ASAP7_75t_L and loads of 5 fF, and compares each port
group with flat timing of the routed netlist on the sign-off parasitics. The pins stand on their
edges, in the interface's order, and the abstract and the models agree on all 1,138 signal pins.

Worst slack of each port group in ps, model read at the block's pin against flat timing:

===========  ================  ================  ================  ================
Group        SS setup          SS hold           FF setup          FF hold
             model / flat      model / flat      model / flat      model / flat
===========  ================  ================  ================  ================
op\_         105.8 / 249.5     −139.3 / 51.3     324.8 / 415.4     −93.0 / 27.5
tw\_         69.3 / 158.9      −125.5 / 61.3     276.1 / 307.7     −93.3 / 24.8
cr\_         157.9 / 368.9     −121.7 / 62.5     373.9 / 505.1     −89.2 / 26.2
ring_in\_    2029.9 / 1999.3   −26.6 / 76.7      2216.0 / 2206.6   −26.7 / 38.2
ring_out\_   2000.0 / 1935.2   29.2 / 127.8      2206.8 / 2182.6   1.3 / 63.7
scan\_       75.3 / 286.1      −124.9 / 48.7     282.8 / 411.2     −89.9 / 22.4
core_rst_n   1265.8 / 1100.3   false path        1245.0 / 1137.6   false path
===========  ================  ================  ================  ================

The difference between model and flat timing is the block's insertion delay, which the top sees
only as latency inside the model (column "clock"). What remains is within a few picoseconds: the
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
