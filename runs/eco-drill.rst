ECO drill
=========

The drill runs one function-neutral change through the metal-only ECO stage on the base layout of
release 1.2, so that equivalence with the unchanged RTL proves the stage, and gives the changed
layout a full sign-off. It is not released, and the base's build stays as it was.

The change
----------

eco/drill/change.eco makes three changes, each of which leaves the function as it was:

==============  =============================================  ===========================  ==========
Place           Change                                         Spares taken                 Distance
==============  =============================================  ===========================  ==========
lane 2 fence    an inverter pair in front of pin B of          spare_29_inv_1,              2.8, 3.1 µm
                g_lane[2].u_lane._4808_                        spare_29_inv_0
completion      a NAND2 with both inputs on net _1923_, then   spare_07_nand2_1,            6.6, 6.7 µm
unit            an inverter, in front of pin A of _5230_       spare_07_inv_1
ring node       a spare flop on ring_clk with the D of         spare_22_flop_0              3.9 µm
(ring_clk)      packet[10], which takes over the bit's
                functional load (u_ring._403_/A); the bit's
                own flop keeps driving the scan chain
==============  =============================================  ===========================  ==========

The distance is from the spare to the middle of the other pins on its nets. The stage found 605
free spares (715 less the 110 ties) and took the nearest of each kind, and for the flop the nearest
on ring_clk, of which the base has two.

How it was run
--------------

``make eco-metal ECO=eco/drill`` on a development build whose routed DEF (sha256 df5eb81e...) is
byte for byte the layout of release 1.2, then ``make eco-signoff ECO=eco/drill SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``. The
stage took one minute, of which detailed routing took 4 seconds. It rerouted the 12 nets whose pins
changed: the five new nets, the three nets that lost or gained a pin (g_lane[2].u_lane._2047_,
u_complete._1923_, u_ring._043_), the D net of packet[10] (u_ring._201_) and the tie nets of the
three clusters. The router left the 68 spacing markers on the M8 and M9 supply mesh that it reports
on the base layout too, which sign-off's DRC does not see, and no other. A later run of the stage,
which also writes the pin slacks below, made the same DEF byte for byte (sha256 4f74ee57...).

::

   signoff run signoff/tmu_eco.toml -D eco=drill -j 8 --record --out build/signoff/tmu-eco-drill
   PASS  size         2 of 2 items passed, 162 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  frozen       6 of 6 items passed, 509 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  equiv        6 of 6 items passed, 908 s
   PASS  power        4 of 4 items passed, 1014 s
   PASS  ir           2 of 2 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  rtl          7 of 7 items passed, 1329 s
   SIGNOFF PASS tmu-eco-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run without ``--record`` passed the same 29 checks and failed only the record check, since
runs/signoff.csv had no figures for tmu-eco-drill yet.

Base layers unchanged
---------------------

The [frozen] table of signoff/tmu_eco.toml starts from the base's routed DEF and keeps ports, base
layers, pins, pin order, outline and clock tree. Every item found 0 changes:

==================  ===========
Frozen figure       Drill
==================  ===========
cells added         0
cells removed       0
cells resized       0
cells moved         0
nets rerouted       12
==================  ===========

equiv compared the changed netlist with the base's synthesis (6 of 6, with scan_en at 0) and rtl
with the RTL (7 of 7), so the inverter pair, the NAND2 and inverter, and the copied register change
no function. Both passed with the copy of packet[10], a register that the RTL lacks, in the netlist.
The used spare flop is on no scan chain.

Timing and power before and after
---------------------------------

Slack through each reconnected pin, from the stage's own extraction (pins_before.rpt and
pins_after.rpt, worst setup at SS and hold at FF, ps):

==============================  ===============  ===============
Pin                             before           after
==============================  ===============  ===============
g_lane[2].u_lane._4808_/B       +412.8, +99.6    +386.3, +109.3
u_complete._5230_/A             +389.7, +144.2   +329.7, +162.5
u_ring._403_/A                  +4701.2, +51.3   +4702.9, +49.6
spare_22_flop_0/D               none             +1920.8, +53.6
==============================  ===============  ===============

The completion unit's pair lost 60 ps, because its spares stood 6.6 µm from the gate. Sign-off's
figures of the whole block did not move:

==============================  ======================  ======================
Figure                          base (release-1.2)      drill (tmu-eco-drill)
==============================  ======================  ======================
setup, func, SS                 +78.2 ps                +78.2 ps
hold, FF                        +11.1 ps                +11.1 ps
setup, shift, SS                +464.4 ps               +464.4 ps
logic power at the workload     18.65 mW                18.65 mW
power, macros included          53.80 mW                53.80 mW
static drop, VDD and VSS        2.51%, 1.96%            2.51%, 1.96%
placed cells                    42,778                  42,778
==============================  ======================  ======================

Not checked
-----------

Sign-off's DRC runs the deck on 41 of the die's 204 windows a draw. The wires of the change lie in
six windows (column,row of 9.45 × 9.94 µm): 2,8 for lane 2, 7,1 and 8,1 for the completion unit,
and 7,5, 8,5 and 8,6 for the ring node. The sign-off run's draw reached 2,8 and 7,1. Ten more draws
on the drill's GDS (``signoff run signoff/tmu_eco.toml -D eco=drill --only drc --seed N``, seeds 2
to 11, all with 0 markers) reached 8,1, 8,5 and 8,6 as well, but no draw reached 7,5, which holds
the spare flop and the ends of its tie and D nets; 17 draws on the base never reached it either.
The router's own check of those wires found nothing. The drill used one spare flop only, which was
on ring_clk, and no spare on a gated clock.
