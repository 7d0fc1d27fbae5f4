Closing the 1.0 GHz grade
=========================

The 1.0 GHz grade keeps the outline, pins, port delays, modes, bench and loop logic of release 1.3
and clocks core_clk at 1.0 ns. Each port path has 176 ps less inside the block, every other path
176 ps less in all. These runs set the floorplan bounds, chose the RTL changes and planned the
supply grid before the release run. Placed slack is at SS with ideal clocks, scan flops, clock gates,
5% OCV and 35 ps of uncertainty, on placement parasitics (``make place-report`` and a report of the
worst path to each endpoint group). Later figures are sign-off's, from ``signoff run
signoff/tmu.toml --only ...`` on the run's own layout, unless a line says the flow's timer.

The trial: release 1.3's function at 1.0 ns (run grade-trial)
--------------------------------------------------------------

The RTL of release 1.3 (the 1.2 RTL with eco/status_dropped/rtl.patch of commit bf78e30) went
through release 1.3's synthesis script and flow with the new constraints, through global routing.
Synthesis gave 38,665 cells with 7,767 registers, 9,784.2 µm² with the macros, and its estimate
missed the clock by 30 ps at the lanes' multiply. Placement, before any repair:

=================================================  =========  ==========
Endpoint group (placed, before repair)             Endpoints  Worst (ps)
=================================================  =========  ==========
lane multiply, fraction_l1 to product_l2           145        +20.9
lane result from the loop's adder, acc to result   51         +27.6
completion unit, aligned add of C to total_s4      121        +52.9
tw_valid to u_tile_write.ready_q                   1          +55.3
completion unit, normalize to sticky_s5            1          +58.5
tw_valid to the 1,024 staging data registers       1,024      +64.4
accumulate loops, lanes 0 to 7                     688        +145.7 to +189.1
=================================================  =========  ==========

After the tree and its repair, setup was +42.7 ps and hold at FF +6.9 ps (the flow's timer), and
after global routing and its repair +43.0 ps and +10.1 ps. On the routed database the worst group
was then the tile write port: tw_valid to the 1,024 data registers at +29.4 ps, ahead of the
multiply at +43.4 ps.

Utilization was 57.90% at placement, 58.31% with the 55 spare clusters, 58.74% after the tree and
59.14% at global routing. The lane fences held 69.8 to 70.1% of their own cells and the completion
fence 70.3%. Global routing left no overflow after its extra rounds::

   Tightest area (76.4, 82.1) (78.7, 84.4) um: 117% of what detailed routing can fill;
   0.7% of the die is above 100%.
   M2 9.90%  M3 19.13%  M4 20.13%  M5 13.73%  M6 15.45%  M7 14.71%  total 15.73%

The tight spot is the front of the B macros' read windows, where the B feeder's 512 read wires
turn into the band. No gcell inside a lane fence was above what detailed routing can fill, so the
lanes have room above 70%, and the outline has room above 59%. The grade therefore holds placement
with spares at 60% or less (the floorplan check), each lane fence's own cells at 71% or less, and
the routed layout at 62% or less, about one point of placement (185 µm², some 580 scan flops) for
the grade's own changes.

RTL changes, in the order tried
-------------------------------

Each change names the path that called for it. The bench of release 1.3 passed on every one of
them (``make bench`` and ``make gate-check`` at 1.0 ns).

=====================================  ============================  =============  ===============
Change                                 Path                          Cost           Kept
=====================================  ============================  =============  ===============
completion unit: stage 4 registers     c_significand_s3 and          236 flops      yes
the placed C, stage 5 adds (seven      c_shift_s3 to total_s4,       behind the
stages)                                +52.9 ps                      unit's gate
lane result loaded from the            acc to result, +27.6 ps       1 flop a lane  yes
accumulator a cycle after the last                                   and 1 in the
pair (LANE_DEPTH 6)                                                  sequencer
tile write data load enabled by        tw_valid to the staging       none           yes
tw_valid, ready_q and tail alone       data, +29.4 ps after routing
lane multiply: partial products        fraction_l1 to product_l2,    34 flops a     no
reduced to a sum and a carry row at    +20.9 ps                      lane, 263 µm²,
L1, added at L2                                                      0.5 mW or more
=====================================  ============================  =============  ===============

Against release-1.3's power check scaled by the clock to 1.0 GHz, run release-2.0's completion unit
draws 0.32 mW more (1.76 against 1.43 mW, 0.25 mW of it at the new registers' clock pins), the eight
lanes 0.06 mW less (12.55 against 12.61 mW) and the tile write port the same (1.73 mW). The
completion unit's fence grew from 848.7 to 1,004.6 µm² at its 70% density, about 110 µm² of cells
for the stage. The layout's own additions cost no cells: the narrow macros' straps take M5 tracks
over the A and C macros only, and the placement stage's repair moved the Vt mix toward RVT.

The carry-save multiply (run grade-carry-save) placed its L2 add at +14.9 to +60.4 ps over three
syntheses, but a fourth built that add as a ripple chain of full adders that its estimate passed
and placement put at −51.0 ps. It took the lane fences to 74.9% of their own cells and
placement to 60.3% with spares. Sign-off on that layout read 64.35 mW at the workload, of which
41.25 mW is the macros', so 23.10 mW of logic against the 23.0 mW goal. The lanes drew 13.11 mW
against 12.67 mW without it. It was taken out (commit 1fc556b).

With the completion stage and the result stage, and the multiply in one stage, placement before
repair gave +20.1 ps on the multiply alone (139 endpoints), and every other group +51.0 ps or better
(run grade-kept, with release 1.3's tile write port). The multiply's depth is that of release 1.3,
and the path's own report shows where its time goes: a fraction bit drives 11 partial products
through an inverter of fan-out 15 and a slow AO221 (225 ps before the first full adder), and the
final add is a ripple chain that synthesis chose because its estimate passed it. Placement before
repair also scatters by tens of picoseconds between syntheses of one RTL, since synthesis builds
such adders as ripple chains wherever its estimate passes them. The placement stage now repairs
setup with a 40 ps margin (flow/place.tcl), which sizes those cells up and, priced on power, swaps
other cells to RVT. On the candidate netlist it resized 5,862 cells (1,056
up, 403 down, 4,403 to another Vt) and placed at +54.5 ps, with the multiply at +54.5 ps, the
completion unit's add at +67.7 ps and tw_valid to the staging data at +83.1 ps. The first version
of the repair took out the port buffers of tw_buf[1] and tw_buf[2], which sign-off's electrical
check failed (run grade-candidate). The stage now holds the port buffers during that repair.

The supply grid at 1.0 GHz
--------------------------

Release 1.3's worst drop, VDD 2.51%, lay at the VDD terminal of C0. The A and C macros are 8.36 µm
wide, so the core's M5 straps (0.12 µm wide, 5.4 µm apart) crossed each of them once or twice a
rail, and a macro's whole current came up through that strap and its vias. With the 1.3 grid the
grade reached 2.965% (run grade-carry-save, 20.76 mV), against the specification's 3%. The A and C
macros now get M5 straps of their own, 1.08 µm apart for the pair of rails, 7 or 8 a rail over each
macro, joined to the macros' M4 pins and to the M6 straps, with one pattern for each orientation so
that no strap comes within 0.14 µm of a pin edge. The lane band's M8 and M9 straps are 1.0 µm wide
from the start, which keeps the kit's 1.0 µm between VDD and VSS (runs/supply-markers.rst).

=======================  ==================  ==================
Figure (sign-off)        grade-carry-save    grade-candidate
=======================  ==================  ==================
VDD drop, worst          20.76 mV, 2.965%    15.99 mV, 2.284%
worst VDD terminal       C0                  C1, then C0
VSS drop, worst          not read            9.65 mV, 1.38%
routing check            not run             pass
=======================  ==================  ==================

The routing and ECO stages now fail on any marker that the detailed router leaves. Given the
marker report of the 1.2 layout's lane straps, the check stopped with ``route: the router leaves
68 markers (drc.rpt)``, and it passed the grade's clean report.

The candidate (run grade-candidate)
-----------------------------------

The kept RTL, the placement repair (without the held port buffers) and the new grid, built at 8
threads in a scratch folder:

==========================================  ==============  ===============
Figure                                      grade-trial     grade-candidate
==========================================  ==============  ===============
registers at synthesis                      7,767           8,016
cells at synthesis                          38,665          39,664
area at synthesis, with macros (µm²)        9,784.2         9,857.5
utilization placed, with spares             57.90, 58.31%   58.46, 58.87%
utilization after tree, global route        58.74, 59.14%   59.34, 59.63%
lane fences, own cells                      69.8 to 70.1%   69.5 to 69.8%
completion fence                            70.3%           70.3% (1,004.6 µm²)
spare clusters                              55              54
setup SS, sign-off                          not run         +61.7 ps
hold FF, sign-off                           not run         +10.4 ps
logic power at the workload                 not run         22.36 mW
clock skew, core_clk                        not run         26.2 ps
=============================================================================

Sign-off's slack, clocks, power, ir, grid, macros, placement and routing checks passed on it, and
electrical failed on the two port buffers above. The completion fence grew with its new stage and
now covers one grid site of the spare clusters, so the base has 54 clusters.

The loop margin and the released netlist
----------------------------------------

A first build of the candidate on the main line, at synthesis's loop margin of 295 ps, routed with
its worst loop at +60.1 ps (lane 2) by the flow's own parasitics, 10 ps above the +50 ps that the
grade must keep. At a margin of 360 ps placement put the loops at +119.9 to +160.1 ps against
+100.8 to +136.9 ps, for 0.2% more of the core, and the routed worst loop rose to +70.7 ps by the
same parasitics (+81.1 ps on sign-off's, run release-2.0). The release keeps 360 ps. Synthesis then
relaxes the other paths by its own estimate: the released netlist, placed without the placement
stage's repair (run release-norepair), gave −4.6 ps on the multiply (two endpoints below zero, −6.9 ps in all), +0.1 ps on
tw_valid into the sequencer's waits and +15.7 ps on tw_valid into the staging data, and the
repair took the same placement to +68.2 ps.

What was not run: sign-off's function, equivalence, crossing, DRC, LVS and fault checks ran only
in the release run, and the carry-save layout had no routing, DRC or LVS check.
