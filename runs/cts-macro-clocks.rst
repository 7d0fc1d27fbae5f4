Macro clocks at the clock tree
==============================

The clock tree is built with the eight macro clock pins taken off core_clk, so that the builder
does not give the macros a tree of their own. The question was where to hang them afterwards, since
that decides how much hold the macro inputs need at FF (the design review, row DR9). Every run below
starts from the same placement and uses the same tree: BUFx12f root, BUFx4 to BUFx12f SLVT buffers,
clock wires priced on M5 and a skew bound of 25 ps, which gave 7,707 register sinks at 167 to 180 ps
with 12 ps of skew. Hold was then repaired with both corners loaded. Figures are from the stage's
own timing on placement estimates, and the macro figures rest on their typical view, so they are
estimates.

Nearest leaf net
----------------

Each macro pin was first joined to the ungated leaf net with the nearest register. The macro pins
(25 fF each) and their wires then loaded leaf nets that the builder had balanced without them, and
the macros came out late::

   core_clk  network latency  min 98.4  g_lane[5].u_lane.result[19]/CLK
                              max 280.6 u_a0.u_macro/clk

Hold at the macro inputs at FF was −19 to −79 ps before repair, and repair put 3,024 buffers in
front of the six macros (1,400 at u_b0 and 1,216 at u_b1), 4,278 hold buffers in all.

Root feed for a fixed lead
--------------------------

Next, each macro got a buffer of its own, fed from whichever ungated net placed it 40 ps ahead of the
registers' mean latency at FF. That picked the root buffer's net, or the port net itself, for every
macro, and the long wires from the west edge to the macros slowed the whole tree: the registers'
mean latency rose from 186.7 to 259.6 ps at SS and from 117.1 to 158.2 ps at FF. The macros then
needed almost no hold buffers (two in all), but 73 ps more insertion delay costs OCV on every path,
so this was dropped.

Clock gate nets
---------------

The kept scheme gives each macro its own BUFx6f beside its clock pins, fed from the ungated net of
the clock gate nearest to it. Those nets run one gate and its subtree ahead of the registers, and the
buffer keeps the macro load off the balanced tree. The registers keep their latency, and the macros
land 14 to 39 ps ahead of them at FF.

==========================================  ===========  ===========  ===============
Figure                                      Leaf net     Root feed    Clock gate net
==========================================  ===========  ===========  ===============
register latency at SS, mean (ps)           167 to 180   259.6        186.7
latest macro clock pin at SS (ps)           280.6        215.4        175.0
macro lead over the registers at FF (ps)    behind       35 to 80     14 to 39
worst macro input hold at FF, unrepaired    −79.2        +10.3        −8.9
buffers in front of the macros              3,024        2            67
hold buffers in all                         4,278        1,666        1,193
cell area (µm²)                             6,502.5      6,280.7      6,241.3
setup WNS at SS (ps)                        +92.1        +92.2        +78.9
==========================================  ===========  ===========  ===============

With a BUFx4 in place of the BUFx6f the C macros came 9 ps behind the registers at SS and took 58
buffers. Each stage lists the buffers in front of the macros and their worst hold in
``macro_hold.rpt``. The final layout has 71 (4, 3, 55, 0, 3 and 6 at u_a0 to u_c1), and the macro
inputs keep 18 to 32 ps of hold at FF by the flow's own extraction.
