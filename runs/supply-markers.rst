Router markers on the supply mesh
=================================

Every layout since the lane band's mesh was made denser (commit 775d941, before release 1.0) leaves
68 router markers, all metal spacing between the VDD and VSS straps of M8 and M9 over the lanes.
The records of releases 1.0 to 1.2 gave 0 router and 0 DRC markers, which counted only the markers
that sign-off judges. The markers break the kit's rules, and release 1.3 removes them in metal.

Where they are
--------------

The routed base layout (build/tmu/route/route_drc.rpt, ending "68 violations are left after 6
rounds") has 44 markers on M8 and 24 on M9:

=====  =====  ============================================================  ======  =============
Layer  Count  Place (µm)                                                    Gap     Parallel run
=====  =====  ============================================================  ======  =============
M8     44     x 15.28 to 60.88, one every 2 µm from y 36.765 to 123.165     0.40    45.6
M9     24     y 34.965 to 125.685, one every 2 µm from x 14.88 to 61.28     0.40    90.7
=====  =====  ============================================================  ======  =============

Each lies between a VDD and a VSS strap, both 1.6 µm wide. flow/power_grid.tcl builds the lane band
at half the core's 8 µm pitch with the core's strap width, so the rails alternate every 2 µm and
leave 0.4 µm between them. Outside the band the gap is 2.4 µm, and no marker lies there. The grid
builder warned at the floorplan (PDN-9521, "Spacing (0.4000 um) specified for layer M8 is less than
the 1.0000 um that wires of 90.7200 um length need"), and nothing acted on the warning.

Which rule
----------

All three sources ask for 1.0 µm between these straps:

========================================  ==================================================  ========
Source                                    Rule                                                Spacing
========================================  ==================================================  ========
ASAP7 design rule manual, section 3.18    M8.S.8 and M9.S.8, beside a polygon 1 µm wide or    1.0 µm
                                          more
technology LEF of the platform            SPACINGTABLE row for width 1.0 µm and a parallel    1.0 µm
                                          run of 1.8 µm or more
KLayout deck that sign-off runs           M8.S.8 and M9.S.8                                   1.0 µm
========================================  ==================================================  ========

So the markers are real. The router's rule is the manual's, not a stricter one of its own.

What sign-off saw
-----------------

The deck flags the markers in every draw. Sign-off does not judge M8.S.8 and M9.S.8, which are
among the 15 rules that stock blocks break too, so they went into the count of stock markers
(37,763 in run release-1.2) and the DRC check passed with 0 judged markers. All 68 lie in windows
that the 17 draws of the 1.2 layout reached, each window 14 to 17 times, and in every draw the
markers in its windows are exactly the M8.S.8 and M9.S.8 entries of its violations.txt. Sign-off's
routing figure router_violations read 0 on the same layout. Sign-off therefore passes a layout with
such markers, so the project's own check stands in: the metal-only ECO stage fails whenever the
router leaves any marker.

Fix
---

The lane straps are built 1.0 µm wide on M8 and M9 at the same 4 µm pitch, which leaves exactly
1.0 µm between the rails. A wider pitch would have kept more metal but moved the feed points under
the pads. Trial grids built again on a copy of the 1.2 layout, with the router's check over the
whole layout and the project's drop estimate (flow/ir_drop.tcl):

=========================  ======  =========  ==============  =======================
Lane straps                Gap     PDN-9521   Router markers  Drop estimate VDD / VSS
=========================  ======  =========  ==============  =======================
1.6 µm at 4 µm (1.2)       0.40    yes        68              8.88 / 10.10 mV
1.0 µm at 4 µm (1.3)       1.00    no         0               8.88 / 10.12 mV
1.6 µm at 5.2 µm           1.00    no         0               8.88 / 10.10 mV
=========================  ======  =========  ==============  =======================

The worst drop lies at the C macros, outside the band, so the narrower straps barely move it. The
metal over the lanes falls from 40% to 25% of each rail, the low end of the plan's range.

The base layers must stay those of release 1.2, so the base flow keeps the 1.6 µm lane straps
(lane_mesh_width in flow/settings.tcl) and reaches the 1.2 DEF byte for byte. The change of release
1.3 starts with ``grid fixed``, which builds the supply grid again in the metal-only ECO stage with
the lane straps at lane_mesh_width_fixed (1.0 µm): supply metal and vias only, no cell, fill or pin
moves. A new base would build the lane straps at 1.0 µm from the start. The stage's own check was
seen to fail on the drill's change, which lacks the line (``ECO: the router leaves 68 markers``),
and passes on the release change with 0. The LEF's supply pins over the lanes are 1.0 µm wide now.
