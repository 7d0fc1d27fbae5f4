Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan.

This is release 3.0, the compact derivative of the 1.0 GHz part: the function, clocks, port budgets,
modes and pin order of release 2.0 in a footprint 10% smaller. It is a new footprint, so it does not
drop into the slot of release 2.0. Release 2.0 (commit 395a887) stays the 1.0 GHz part for 2.0's
footprint, into which it drops unchanged, and release 1.3 (commit bf78e30) the 850 MHz part, each
built from its own commit with its own notes. The figures below come from the release run
release-3.0, sign-off of commit d58a660 from a clean clone.

Views
-----

``make handoff`` writes the views into build/tmu/handoff after a sign-off run of the same layout.
The views that the core links against and that hold no layout data are also committed under
views/, and sign-off confirms that they equal the views of the signed-off layout. The views now
committed were written from the layout of release 3.0, and sign-off found all 8 equal to those that
it built. The LEF has the new outline, and the Liberty and SDC views are at 1.0 ns.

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

The block is 107.46 × 160.11 µm (17,205.4 µm²), 1.49 times as tall as wide. Release 2.0 is
113.40 × 169.02 µm (19,166.9 µm²), so each copy saves 1,961.5 µm² (10.2%) and a die of 32 copies
saves 62,768 µm², about 0.063 mm². It is signed off in R0 only. Place it with its west edge toward
the core's own logic.

=============  ===================================================================================
Edge           Pins
=============  ===================================================================================
west           all 1,114 core ports, in the pin order of the interface, alternating M4 and M6
               at a pitch of 0.138 µm between 3.34 and 157.02 µm, 645 on M4 and 469 on M6
north          ring_clk, ring_rst_n and ring_in_* (13 pins), near the north-east corner
south          ring_out_* (11 pins), near the south-east corner
east           none
=============  ===================================================================================

The signal pins have the names, edges and order of release 2.0, but their places follow the
shorter edges, and some west pins changed layer where the pin script steps around an M6 strap.
A core floorplan made for 2.0 therefore needs its routes to the block redrawn, not its pin order.
``make pin-check`` compares every signal pin of the LEF with a table of release 2.0's
(tests/cases/pins_release_2.0.tsv, which scripts/pin_table.py makes from 2.0's LEF) by name, edge
and order along each edge, and sign-off and CI run it.

The abstract obstructs every metal layer from M1 to M9 over the whole outline, so no wire of the
core may cross the block. M8 and M9 carry the block's own supply mesh, and the core joins its M9
straps, which are the supply pins. Chain the blocks of neighbouring cores by joining the ring_out
pins of one to the ring_in pins of the next, so that the ring runs north to south through them.

Power
-----

VDD and VSS are the M9 straps of the block's mesh, 1.0 µm wide at a 4 µm pitch for each rail over
the whole block, which keeps the kit's spacing between VDD and VSS. Release 2.0 had that pitch over
the lanes only and 1.6 µm straps at 8 µm elsewhere, so check the supply pins of the 3.0 LEF against
your bump plan. Inside the block the A and C macros have M5 straps of their own, which the abstract
does not show.

The block is signed off with bumps on a 50 µm pitch for each rail, the rails interleaved, each
landing on the M9 straps under a 16 µm pad, and with the straps under each pad as the feed points.
The specification holds the logic power at the workload, the macros' estimate apart, to 23.0 mW at
1.0 GHz, and the macros' drop estimates are 4.71 mW for each 64x256 and 2.36 mW for each other
macro. At the workload the block draws 62.96 mW, of which 41.24 mW is the macros' estimate and
21.71 mW the logic. Its static drop is 1.32% on the worse rail, against the specification's 3%
(run release-3.0), and 2.28% in release 2.0, because the 4 µm mesh now covers the whole block and
two or more straps of a rail lie under every pad. The bumps sit at the positions of a 50 µm grid
centred on the block, VDD at x 3.73, 53.73 and 103.73 µm and y 30.06, 80.06 and 130.06 µm, and VSS
offset by half a pitch both ways. A bump grid that leaves part of the block farther from its bumps
than that arrangement raises the drop, and the core's own drop adds to the block's.

Clocks and timing
-----------------

core_clk runs at 1.0 GHz in functional mode and ring_clk at 200 MHz, and both at 100 MHz in shift.
The clock tree is built with a skew bound of 25 ps, and sign-off's clock check holds the port
registers within 5% of the period or 30 ps of their mean arrival. In release 3.0 the mean insertion
delay of core_clk at the registers is 232.7 ps at SS (179.6 ps in release 2.0), the registers'
skew 20.4 ps, the port registers' skew 8.7 ps and the clock slew 51.3 ps, and ``make
clock-report`` passes (run release-3.0). The tree is longer than 2.0's, because its cells stand at
most 30 µm apart so that the branches in the B front, far from the root, arrive with the lanes. The macros are clocked ahead of the registers' mean on purpose, so that
their inputs need fewer hold buffers.

Worst setup slack inside the block is +64.5 ps at SS in functional mode and +359.8 ps in shift
mode. Worst hold slack is +10.5 ps at FF, +17.8 ps at TT and +26.8 ps at SS (run release-3.0).
The worst setup endpoints are these:

=====================================================  ==========
Endpoint at SS (release-3.0)                           Slack (ps)
=====================================================  ==========
u_cg_tile_write enable from tw_valid (clock gate)      +64.5
tw_valid to u_tile_write.entry_data                    +67.2
u_complete.total_s5 from c_sign_s4                     +73.7
lane multiply, product_l2 from fraction_l1             +79.9
u_sequencer.tw_op_wait from tw_valid                   +96.5
tw_ready port                                          +123.0
=====================================================  ==========

The port budgets are the specification's and those of release 2.0: 530 ps for the op port, 590 ps
for the tile write port, 470 ps for the C read port and 2.5 ns for the ring, counted from the mean
clock arrival at the port registers. The block keeps the rest of the shorter period, which the
Entiat-TMU plan gives in section Clocking. Every data port has one buffer between the pin and its
register. The timing models see only the clock at the block's pin, so a core that times the block
by its models must launch and capture its interface registers with the block's insertion delay
added, or it reads the port paths off by that much (see below). At 1.0 GHz that difference is
larger than the 176 ps that each port path lost to the shorter period, so a read without it
shows the port groups failing. Hold has +10.5 ps of margin at FF (run release-3.0), and flat timing
at a top reads hold inside a block a few picoseconds worse, so time the block flat with the core, or
check the core's hold against the FF model, before you fix the core's own hold.

Views read as the core reads them
---------------------------------

``make integrator-read`` reads the LEF and one timing model at a time around a one-instance top,
with the port budgets above at 1.0 ns, drivers of BUFx2_ASAP7_75t_L and loads of 5 fF, and compares
each port group with flat timing of the routed netlist on the sign-off parasitics, at SS, TT and FF
for setup and hold. It checks that the pins stand on their edges in the interface's order and that
the abstract and the models agree on all 1,138 signal pins. The difference between model and flat
timing is the block's insertion delay, which the top sees only as latency inside the model, and what
remains must lie within the read's tolerance of 10 ps. In release-3.0 the read passes at SS, TT
and FF, and ``make pin-check`` finds the 1,138 signal pins in release 2.0's names, edges and order.

Spares and ECOs
---------------

The base layers hold 650 spare cells in 50 clusters (run release-3.0), on columns that follow the
floorplan's strips with one in each macro front. Every register lies within 22 µm of a cluster, the
farthest at 18.44 µm. Every spare is free, 48 of the spare flops are on core_clk and 2 on
ring_clk, and views/tmu_spares.tsv lists them. A fix after tape-out is made in metal and vias only,
so the 32 copies keep their base layers, and the block's signal pins and outline stay as they are.
The timing views of a changed block are written again from its own layout, and its sign-off shows
with a [frozen] table that no base layer, pin or tree cell moved.

A drill in metal on the 3.0 base layers took 5 spares and rerouted 12 nets with no router marker.
Sign-off of its frozen, equivalence, timing and routing checks passed, with no change to the
ports, base layers, pins, pin order, outline or clock tree, setup slack +64.5 ps and hold slack
+10.5 ps. A second drill, run with a scan hold margin of 60 ps, joined a spare flop to chain 1
and took six spare buffers for the hold of the new links, which reached +73.6 and +78.3 ps at FF,
and every chain of its netlist shifted. Neither drill is part of the release.

Resets
------

core_rst_n and ring_rst_n are asynchronous at the pins and pass two-flop synchronizers inside the
block, one for each clock. Both clocks must run while a reset is low, for at least three cycles of
each clock, and each domain leaves reset two edges of its own clock after its pin rises. The ring
node keeps forwarding packets during a core reset. The interface, section Resets, gives what each
reset clears and when either clock may stop.

Test
----

scan_en selects shift mode, in which both clocks run at 100 MHz. Chains 0 to 15 run from scan_in[n]
to scan_out[n] on core_clk, and chain 16 on ring_clk. The chains are stitched and balanced by
placement. In release 3.0 they hold all 8,016 flops, 497 or 498 on each core_clk chain and 59 on the
ring_clk chain, and ``make scan-sim`` passes (run release-3.0). views/tmu_scan.tsv gives the order
of every chain, as tests/scan/scan_chains.py traces it in the routed netlist. Every flop is a SDFHx1
with an inverting output, so a chain of odd length inverts its data. Every clock gate is open while
scan_en is high. In functional mode hold scan_en at 0. The spare flops are on no chain, their SI and
SE tied low.
