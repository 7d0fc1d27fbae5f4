Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan. Every figure
below comes from the sign-off run release-1.3 (runs/release-1.3.rst) unless it names another run.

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
tmu_spares.tsv         views/       spare map of the routed layout: each spare cell's
                                    kind, master, place, cluster, region, clock and
                                    whether it is free
tmu_scan.tsv           views/       order of every scan chain from scan_in to scan_out, with
                                    each chain's clock, length and output polarity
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

VDD and VSS are the M9 straps of the block's mesh, 1.6 µm wide at an 8 µm pitch, and 1.0 µm wide at
a 4 µm pitch over the lanes, where release 1.2 had 1.6 µm straps that broke the kit's wide-metal
spacing (runs/supply-markers.rst). Take the LEF of release 1.3 for the supply pins. The
block was signed off with bumps on a 50 µm pitch for each rail, the rails interleaved, each landing
on the M9 straps under a 16 µm pad, and with the straps under each pad as the feed points. At the
sustained workload it draws 53.8 mW, of which 35.2 mW is the macros' estimate and 18.6 mW the
logic (release 1.0: 55.7 and 20.5 mW), and the static drop is 2.51% on VDD and 1.97% on VSS at
0.7 V, against the specification's 3%. A
bump grid that leaves part of the block farther from its bumps than that arrangement raises the
drop, and the core's own drop adds to the block's.

Clocks and timing
-----------------

The insertion delays below are the mean clock arrival at the registers that the ports reach (1,634
on core_clk and 56 on ring_clk), and the skew is the largest distance of one of them from that
mean.

==========  ======  ===================  ======================
Clock       Corner  Insertion delay, ps  Skew at the port
                                         registers, ps
==========  ======  ===================  ======================
core_clk    SS      165.6                11.0
core_clk    TT      125.2                9.1
core_clk    FF      103.8                7.6
ring_clk    SS      112.0                3.0
ring_clk    TT      85.2                 2.8
ring_clk    FF      70.8                 2.8
==========  ======  ===================  ======================

Over all 7,760 registers of core_clk, the 53 spare flops on it included, the skew is 20.6 ps at SS
(``make clock-report``), and the slowest clock edge at a register is 33.4 ps. The macros are
clocked 13 to 36 ps ahead of the registers' mean at SS, on purpose, so that their inputs need fewer
hold buffers. Worst setup slack inside the block is +78.2 ps at SS and worst hold slack +11.3 ps at
FF.

The port budgets are the specification's: 530 ps for the op port, 590 ps for the tile write port,
470 ps for the C read port and 2.5 ns for the ring, counted from the mean clock arrival at the
port registers. Every data port has one buffer between the pin and its register. The timing models
see only the clock at the block's pin, so a core that times the block by its models must launch and
capture its interface registers with the block's insertion delay added, or it reads the port paths
off by that much (see below). Hold has +11.3 ps of margin at FF, and flat timing at a top reads
hold inside a block a few picoseconds worse, so time the block flat with the core, or check the
core's hold against the FF model, before you fix the core's own hold.

Views read as the core reads them
---------------------------------

``make integrator-read`` reads the LEF and one timing model at a time around a one-instance top,
with the port budgets above, drivers of BUFx2_ASAP7_75t_L and loads of 5 fF, and compares each port
group with flat timing of the routed netlist on the sign-off parasitics. The pins stand on their
edges, in the interface's order, and the abstract and the models agree on all 1,138 signal pins.

Worst slack of each port group in ps, model read at the block's pin against flat timing, at each of
the three corners:

===========  =================  =================  =================
Group        SS setup           TT setup           FF setup
             model / flat       model / flat       model / flat
===========  =================  =================  =================
op\_         64.2 / 175.6       219.4 / 307.6      308.1 / 380.9
tw\_         11.0 / 141.8       163.2 / 258.8      249.6 / 321.5
cr\_         152.8 / 261.4      306.3 / 397.2      392.7 / 472.8
ring_in\_    1775.7 / 1873.9    1991.0 / 2060.9    2111.9 / 2163.4
ring_out\_   1850.8 / 1815.3    2032.5 / 2028.2    2137.5 / 2144.0
scan\_       3.7 / 189.7        171.3 / 310.7      265.1 / 376.5
core_rst_n   1165.0 / 1038.8    1183.9 / 1086.3    1194.4 / 1111.7
===========  =================  =================  =================

===========  =================  =================  =================
Group        SS hold            TT hold            FF hold
             model / flat       model / flat       model / flat
===========  =================  =================  =================
op\_         −70.1 / 80.5       −58.8 / 55.4       −56.8 / 38.5
tw\_         −108.6 / 40.6      −90.1 / 22.7       −83.1 / 11.3
cr\_         −83.3 / 67.9       −73.5 / 39.5       −72.6 / 22.0
ring_in\_    63.2 / 179.3       33.9 / 121.8       17.2 / 89.4
ring_out\_   53.3 / 168.9       21.8 / 108.6       5.0 / 76.2
scan\_       −99.3 / 47.3       −81.8 / 31.3       −77.0 / 17.8
core_rst_n   false path         false path         false path
===========  =================  =================  =================

The difference between model and flat timing is the block's insertion delay, which the top sees
only as latency inside the model. What remains is at most +4.5 ps at SS, +1.5 ps at TT and +1.1 ps
at FF on the model's optimistic side, against the read's tolerance of 10 ps: the
models were written with the finish stage's parasitics while sign-off extracts afresh, and the
model's hold tables are a little pessimistic at the core ports. The reset row keeps the delay of
the clock port's driver, which its bound counts.

Spares and ECOs
---------------

The base layers hold 715 spare cells in 55 clusters, and views/tmu_spares.tsv lists them and marks
those that a change used. A fix after tape-out is made in metal and vias only, so the 32 copies keep
their base layers, and the block's signal pins and outline stay as they are. The timing views of a
changed block are written again from its own layout, and its sign-off shows with a [frozen] table
that no base layer, pin or tree cell moved.

Release 1.3 is such a change on the base layers of release 1.2: STATUS.dropped took 11 spares (a
flop on the free-running core_clk, nine gates and a buffer for the hold of its scan link), and its
flop joined scan chain 3. The supply
straps over the lanes were built again in the same metal change. After it every register lies
within 23 µm of a cluster with a free cell of every gate kind (22.03 µm at worst), against 22 µm
on the base layers.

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
chains are stitched by placement, and chain 3 holds the flop of STATUS.dropped (spare_09_flop_0),
which the metal change joined to it. views/tmu_scan.tsv gives the order of every chain, as
tests/scan/scan_chains.py traces it in the routed netlist. Every flop is a SDFHx1 with an inverting
output, so a chain of odd length inverts its data. Every clock gate is open while scan_en is high.
In functional mode hold scan_en at 0. The other 54 spare flops are on no chain, their SI and SE tied
low.
