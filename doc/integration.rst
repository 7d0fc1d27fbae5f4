Entiat-TMU integration notes
============================

Entiat-TMU is delivered as one hardened block, tmu, placed once for each core. These notes give what
you need to place it, feed it and time it inside the core. The ports, registers and transfers are
in the Entiat-TMU interface, and the design and its margins in the Entiat-TMU plan.

This is release 2.0, the 1.0 GHz part (core_clk 1.0 ns), on new base layers in the outline, pins and
modes of release 1.3. Release 1.3 is the 850 MHz part, built from commit bf78e30, whose own notes
give its figures. The figures below come from the release run release-2.0, sign-off of commit
2401fb6 from a clean clone, in which every check of sign-off and of the project passed.

Views
-----

``make handoff`` writes the views into build/tmu/handoff after a sign-off run of the same layout.
The views that the core links against and that hold no layout data are also committed under
views/, and sign-off confirms that they equal the views of the signed-off layout. The views now
committed were written from the layout of release-2.0, and sign-off found all 8 equal to those that
it built. The LEF is byte for byte that of release 1.3, and the Liberty and SDC views are at
1.0 ns.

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

The block is 113.40 × 169.02 µm (19,166.9 µm²), 1.5 times as tall as wide, the same outline as
release 1.3. It is signed off in R0 only. Place it with its west edge toward the core's own logic.

=============  ===================================================================================
Edge           Pins
=============  ===================================================================================
west           all 1,114 core ports, in the pin order of the interface, on M4 and M6, about 0.3 µm
               apart
north          ring_clk, ring_rst_n and ring_in_* (13 pins), near the north-east corner
south          ring_out_* (11 pins), near the south-east corner
east           none
=============  ===================================================================================

The signal pins are those of release 1.3, so a core floorplan made for 1.3 takes 2.0 unchanged.
``make pin-check`` compares every signal pin of the LEF with those of release 1.3 by name, layer,
rectangle and order along each edge, and sign-off and CI run it.

The abstract obstructs every metal layer from M1 to M9 over the whole outline, so no wire of the
core may cross the block. M8 and M9 carry the block's own supply mesh, and the core joins its M9
straps, which are the supply pins. Chain the blocks of neighbouring cores by joining the ring_out
pins of one to the ring_in pins of the next, so that the ring runs north to south through them.

Power
-----

VDD and VSS are the M9 straps of the block's mesh, 1.6 µm wide at an 8 µm pitch, and 1.0 µm wide at
a 4 µm pitch over the lanes, which keeps the kit's spacing between VDD and VSS from the first grid.
These are the widths and pitches with which release 1.3 rebuilt its straps, but the pin check
compares signal pins only, so check the supply pins of the 2.0 LEF against your bump plan. Inside
the block the A and C macros now have M5 straps of their own, which the abstract does not show.

The block is signed off with bumps on a 50 µm pitch for each rail, the rails interleaved, each
landing on the M9 straps under a 16 µm pad, and with the straps under each pad as the feed points.
The specification holds the logic power at the workload, the macros' estimate apart, to 23.0 mW at
1.0 GHz, and the macros' drop estimates are 4.71 mW for each 64x256 and 2.36 mW for each other
macro. At the workload the block draws 63.63 mW, of which 41.25 mW is the macros' estimate and
22.38 mW the logic. Its static drop is 15.98 mV (2.28%) on VDD and 9.64 mV (1.38%) on VSS, against
the specification's 3%, and the worst VDD terminals are those of the C macros (run release-2.0).
The release 1.3 grid, run at 1.0 GHz, reached 2.965% on VDD (run grade-carry-save), which is why
the A and C macros now have straps of their own. A bump grid that leaves part of the block
farther from its bumps than that arrangement raises the drop, and the core's own drop adds to the
block's.

Clocks and timing
-----------------

core_clk runs at 1.0 GHz in functional mode and ring_clk at 200 MHz, and both at 100 MHz in shift.
The clock tree is built with a skew bound of 25 ps, and sign-off's clock check holds the port
registers within 5% of the period or 30 ps of their mean arrival. In release 2.0 the mean insertion
delay of core_clk at the registers is 179.6 ps at SS (165.6 ps in release 1.3), the registers' skew
24.9 ps, the port registers' skew 10.5 ps and the clock slew 33.1 ps, and ``make clock-report``
passes (run release-2.0). The macros are clocked ahead of the registers' mean on purpose, so that
their inputs need fewer hold buffers.

Worst setup slack inside the block is +58.3 ps at SS in functional mode and +375.6 ps in shift
mode. Worst hold slack is +10.5 ps at FF, +16.8 ps at TT and +28.2 ps at SS (run release-2.0).
The worst setup endpoints are these:

=====================================================  ==========
Endpoint at SS (release-2.0)                           Slack (ps)
=====================================================  ==========
tw_valid to u_tile_write.entry_data                    +58.3
u_complete.total_s5 from magnitude_s4                  +58.6
lane multiply, product_l2 from fraction_l1             +64.2
u_sequencer.tw_op_wait from tw_buf                     +80.2
tw_ready port                                          +93.4
u_cg_tile_write enable from tw_valid (clock gate)      +97.9
=====================================================  ==========

The port budgets are the specification's and those of release 1.3: 530 ps for the op port, 590 ps
for the tile write port, 470 ps for the C read port and 2.5 ns for the ring, counted from the mean
clock arrival at the port registers. The block keeps the rest of the shorter period, which the
Entiat-TMU plan gives in section Clocking. Every data port has one buffer between the pin and its
register. The timing models see only the clock at the block's pin, so a core that times the block
by its models must launch and capture its interface registers with the block's insertion delay
added, or it reads the port paths off by that much (see below). At 1.0 GHz that difference is
about as large as the 176 ps that each port path lost to the shorter period, so a read without it
shows the port groups failing. Hold has +10.5 ps of margin at FF (run release-2.0), and flat timing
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
remains must lie within the read's tolerance of 10 ps. In release-2.0 the read passes at SS, TT
and FF, and ``make pin-check`` finds the 1,138 signal pins equal to those of release 1.3.

Spares and ECOs
---------------

The base layers hold 702 spare cells in 54 clusters (run release-2.0), one fewer cluster than in
release 1.3 because the larger completion fence covers one site of the spare grid. Every register
lies within 22 µm of a cluster, the farthest at 20.87 µm. Every spare is free, 52 of the spare flops
are on core_clk and 2 on ring_clk, and views/tmu_spares.tsv lists them. A fix after tape-out is made
in metal and vias only, so the 32 copies keep their base layers, and the block's signal pins and
outline stay as they are. The timing views of a changed block are written again from its own layout,
and its sign-off shows with a [frozen] table that no base layer, pin or tree cell moved.

Release 1.3 was such a change on the base layers of release 1.2: STATUS.dropped took 11 spares. In
release 2.0 the flag is part of the RTL, on the ring registers' gated clock.

A drill in metal on the 2.0 base layers took 5 spares and rerouted 12 nets with no router marker.
Sign-off of its frozen, equivalence, timing and routing checks passed, with no change to the ports,
base layers, pins, pin order, outline or clock tree, no cell added, removed, resized or moved, setup
slack +56.6 ps and hold slack +10.5 ps. A second drill, run with a scan hold margin of 60 ps, joined
a spare flop to chain 0 and took five spare buffers for the hold of the new links, which rose from
+17.7 and +18.2 ps to +65.4 and +60.5 ps, and every chain shifted. Neither drill is part of the
release.

Resets
------

core_rst_n and ring_rst_n are asynchronous at the pins and pass two-flop synchronizers inside the
block, one for each clock. Both clocks must run while a reset is low, for at least three cycles of
each clock, and each domain leaves reset two edges of its own clock after its pin rises. The ring
node keeps forwarding packets during a core reset. The interface gives what each reset clears.

Test
----

scan_en selects shift mode, in which both clocks run at 100 MHz. Chains 0 to 15 run from scan_in[n]
to scan_out[n] on core_clk, and chain 16 on ring_clk. The chains are stitched and balanced by
placement. In release 2.0 they hold all 8,016 flops, 497 or 498 on each core_clk chain and 59 on the
ring_clk chain, and ``make scan-sim`` passes (run release-2.0). views/tmu_scan.tsv gives the order
of every chain, as tests/scan/scan_chains.py traces it in the routed netlist. Every flop is a SDFHx1
with an inverting output, so a chain of odd length inverts its data. Every clock gate is open while
scan_en is high. In functional mode hold scan_en at 0. The spare flops are on no chain, their SI and
SE tied low.
