Release 2.0
===========

Release 2.0 is the 1.0 GHz speed grade of the block, on new base layers built from RTL to GDS. It
keeps release 1.3's outline, signal pins, port delays, modes, scan, clock gates, bench and
accumulate loop, so that it drops into the same slot of the die, and clocks core_clk at 1.0 ns.
runs/grade-closure.rst records the trial placement that set the floorplan bounds, the path behind
each RTL change and the supply grid's drop at the narrow macros.

What changed against release-1.3:

* rtl/ is the RTL of 2.0. STATUS.dropped is written into it, on the ring registers' gated clock
  beside the other flags, and a drop opens that gate (in 1.3 the flag sat on the free-running clock
  only because the 1.2 base had no spare flop on the gated one). The completion unit has seven
  stages, the lanes load their result from the accumulator (LANE_DEPTH 6), and the tile write
  port's data load reads tw_valid, ready_q and the tail pointer alone.
* The constraints take core_clk at 1,000 ps, and the crossing and reset maximum delays one
  functional core period. Synthesis builds each loop with a 360 ps margin, placement repairs setup
  with a 40 ps margin and holds the port buffers, and the routing and ECO stages fail on any router
  marker.
* The A and C macros have M5 supply straps of their own, and the lane band's M8 and M9 straps are
  1.0 µm wide from the start.
* The main line signs off the base itself. eco/status_dropped and the base check against 1.2 left
  the build, signoff/tmu_eco.toml signs off a change in metal frozen against the base, and
  ``make pin-check`` holds the LEF's signal pins to release 1.3's.
* The power goal is 23.0 mW of logic at the workload, and the floorplan check takes placement with
  the spares up to 60%.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit 2401fb6 beside
the locked limits, with an empty build folder and the flow at its pinned 4 threads, and then
``signoff run signoff/tmu.toml --release -j 8 --out build/signoff/tmu-release`` in the same clone.
The routed DEF of the clone (sha256 d6e78358...) equals that of the development build, on which the
extra DRC draws and the drills ran. CI (``.ci/run`` with an empty HOME, from a fresh clone) passed on
commit 395a887, whose code is that of the release commit, in 30.9 minutes, and earlier on commit
7a73a1e in 32.5 minutes, both on a machine busy with other runs.

::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8                      (61 minutes)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  routing      6 of 6 items passed, 1337 s
   PASS  bench        16 of 16 items passed, 1618 s
   PASS  rtl          7 of 7 items passed, 1737 s
   PASS  power        4 of 4 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 2070 s
   PASS  drc          3 of 3 items passed, 2077 s
   PASS  mutants      2 of 2 items passed, 2176 s
   PASS  faults       18 of 18 items passed, 666 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, record
   loop_report: PASS, worst lane slack 81.14 ps, report in build/tmu/handoff/tmu_loops.rpt
   pin_check: PASS, the 1138 signal pins of build/tmu/handoff/tmu.lef match
     tests/cases/pins_release_1.3.tsv in name, layer, rectangle and order along each edge
   spare_map: PASS, 702 spare cells in 54 clusters, 0 used, every register within 22 um of a
     cluster with a free cell of every gate kind
   signoff: PASS, sign-off and every check of the project

::

   signoff run signoff/tmu.toml --release -j 8 --out build/signoff/tmu-release     (47 minutes)
   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      8 of 8 items passed, 9 s
   PASS  faults       18 of 18 items passed, 711 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

Before and after
----------------

==============================================  ===============  ===================  ===================
Figure                                          Asked            release-1.3          release-2.0
==============================================  ===============  ===================  ===================
core_clk period, func                           locked           1.176 ns             1.0 ns
setup, func, SS, worst and total negative       ≥ 0              +78.2 ps, 0          +58.3 ps, 0
hold, func, SS, TT and FF                       ≥ 0              +29.8, +17.7, +11.3  +28.2, +16.8, +10.5
every lane's loop, SS with OCV, no exception    ≥ +50 ps         +270.9 to +319.8     +81.1 to +135.6
shift setup, SS                                 ≥ 0              +451.9 ps            +375.6 ps
logic power at the workload                     ≤ 23.0 mW        18.64 mW             22.38 mW
power at the workload, macros' estimate in      none             53.79 mW             63.63 mW
static drop VDD, VSS                            ≤ 3%             2.51%, 1.97%         2.28%, 1.38%
cells at synthesis, registers                   none             38,681, 7,767        40,071, 8,016
placed cells, spares among them                 none             42,778, 715          44,899, 702
Vt mix, LVT, SLVT, RVT                          SLVT ≤ 35%       6.3, 1.5, 92.2%      7.4, 1.5, 91.1%
cell area                                       none             6,441.7 µm²          6,645.6 µm²
placement, with the spares                      ≤ 60% (grade)    57.76%, 58.17%       58.64%, 59.04%
routed utilization                              ≤ 62%            58.78%               59.87%
each lane fence's own cells, routed             ≤ 71%            69.3 to 70.1%        69.8 to 70.7%
spare clusters, reach                           22 µm            55, 22 µm (base)     54, 20.87 µm
router markers                                  0                0 (68 on the base)   0
DRC windows reached by the draws                every cell's     152 of 204 (19)      167 of 204 (46)
retire interval                                 ≤ 520 cycles     512                  512
register skew, core_clk, SS                     25 ps            20.6 ps              24.9 ps
insertion at the registers, core_clk, SS        none             165.6 ps             179.6 ps
port skew, core_clk, SS                         5% of period     11.0 ps              10.5 ps
lines, branches covered                         90%              513, 220             526, 222
mutants caught                                  26/30, 14/20     29/30, 19/20         29/30, 19/20
faults caught                                   all              18 of 18             18 of 18
==============================================  ===============  ===================  ===================

Release 1.3's 18.64 mW is 21.9 mW at 1.0 GHz. An instruction of 512 cycles takes 11.46 nJ of logic
energy in 2.0 against 11.22 nJ in 1.3, 2.1% more, where the goal allows about 5% (11.8 nJ), for 249
more registers and the sizing of the shorter period. The loops lost most of the 176 ps that the
period took, and synthesis now builds them to a 360 ps margin against 1.3's 450 ps. The lane fences
and placement sit within the grade's bounds, and the routed utilization is 1.1 points above 1.3's.

Worst setup endpoints at SS
---------------------------

From sign-off's table of the worst path to each endpoint (``scripts/worst_endpoints.py`` on
timing/func/SS/sta.tsv of each run).

release-1.3::

    +78.2  lane           g_lane[3].u_lane.product_l2[0][20]   from g_lane[3].u_lane.fraction_l1[1][2]
    +80.5  lane           g_lane[3].u_lane.product_l2[0][21]   from g_lane[3].u_lane.fraction_l1[1][2]
    +84.4  lane           g_lane[3].u_lane.product_l2[0][18]   from g_lane[3].u_lane.fraction_l1[1][2]
    +85.5  lane           g_lane[3].u_lane.product_l2[0][19]   from g_lane[3].u_lane.fraction_l1[1][2]
    +90.0  lane           g_lane[0].u_lane.product_l2[0][19]   from g_lane[0].u_lane.fraction_l1[1][0]
    +93.1  lane           g_lane[4].u_lane.product_l2[0][21]   from g_lane[4].u_lane.fraction_l1[1][1]
    +93.3  lane           g_lane[4].u_lane.product_l2[0][19]   from g_lane[4].u_lane.fraction_l1[1][2]
    +95.8  u_complete     u_complete.sticky_s5                 from u_complete.total_s4[117]
    +97.5  lane           g_lane[0].u_lane.product_l2[1][21]   from g_lane[0].u_lane.fraction_l1[3][0]
    +97.9  lane           g_lane[0].u_lane.product_l2[0][21]   from g_lane[0].u_lane.fraction_l1[1][0]

release-2.0::

    +58.3  u_tile_write   u_tile_write.entry_data[357]         from tw_valid
    +58.6  u_complete     u_complete.total_s5[87]              from u_complete.magnitude_s4[0]
    +58.8  u_complete     u_complete.total_s5[77]              from u_complete.magnitude_s4[0]
    +59.1  u_complete     u_complete.total_s5[69]              from u_complete.magnitude_s4[0]
    +59.1  u_tile_write   u_tile_write.entry_data[176]         from tw_valid
    +59.8  u_tile_write   u_tile_write.entry_data[171]         from tw_valid
    +60.5  u_tile_write   u_tile_write.entry_data[189]         from tw_valid
    +61.9  u_complete     u_complete.total_s5[110]             from u_complete.magnitude_s4[0]
    +62.6  u_tile_write   u_tile_write.entry_data[174]         from tw_valid
    +63.2  u_tile_write   u_tile_write.entry_data[159]         from tw_valid

The worst of each other group in 2.0: the lanes' multiply (product_l2) +64.2 ps, the sequencer's
tw_op_wait from tw_buf +80.2 ps, the tw_ready port +93.4 ps, the tile write gate's enable
+97.9 ps, the ring registers +135.4 ps and the C read port +150.6 ps. Note that release 1.3's worst
endpoints are the lanes' multiply, not the completion unit's aligned add of C; the completion unit's
worst there was its normalize (sticky_s5, +95.8 ps). In 2.0 the three groups that set the clock are
the tile write port's 512-bit load, the completion unit's add in its own stage, and the multiply,
within 6 ps of each other.

Accumulate loops
----------------

Each lane's loop at SS with 5% OCV on sign-off's parasitics, with no exception (the hand-off's
tmu_loops.rpt):

=====  ===============  ===============
Lane   release-1.3      release-2.0
=====  ===============  ===============
0      +272.5 ps        +91.4 ps
1      +295.6 ps        +109.9 ps
2      +319.8 ps        +107.1 ps
3      +273.8 ps        +135.6 ps
4      +270.9 ps        +115.8 ps
5      +281.2 ps        +125.4 ps
6      +295.6 ps        +81.1 ps
7      +278.3 ps        +108.2 ps
=====  ===============  ===============

Power
-----

``make power-breakdown`` on the run's folder splits sign-off's 22.38 mW of logic:

=================  =======================  =======================
Kind               release-1.3 at 850 MHz   release-2.0 at 1.0 GHz
=================  =======================  =======================
flop clock pins    5.548 mW (7,766)         6.759 mW (8,016)
flop data          3.292 mW                 3.929 mW
clock gates        0.124 mW (13)            0.143 mW (13)
clock tree         2.845 mW (239)           3.421 mW (257)
hold buffers       0.055 mW (624)           0.128 mW (1,189)
port buffers       0.227 mW (1,108)         0.278 mW (1,107)
repair             0.644 mW (1,767)         0.771 mW (1,683)
logic repeaters    1.260 mW (7,638)         1.540 mW (8,654)
logic              4.603 mW (22,690)        5.357 mW (23,060)
spare cells        0.044 mW (715)           0.049 mW (702)
total              18.64 mW                 22.38 mW
=================  =======================  =======================

Cells in brackets; the 1.3 column is the same breakdown of run release-1.3's power check. Scaled by
the clock to 1.0 GHz, 1.3's kinds would draw 6.53 mW at the clock pins, 3.87 mW of flop data,
3.35 mW in the tree, 1.48 mW of repeaters and 5.42 mW of logic. Against that, 2.0's clock pins draw
0.23 mW more, about what its 249 new registers cost, the tree and the repeaters 0.07 and 0.06 mW more,
and the hold buffers 0.06 mW more in twice the cells, while its logic draws 0.06 mW less. By unit, 2.0's lanes draw 1.54 to 1.61 mW each
(12.55 mW), the cells that the layout added 4.75 mW, the completion unit 1.76 mW, the tile write
port 1.73 mW and the feeder 0.80 mW. The completion unit's new stage shows in its clock pins (0.88 of
its 1.76 mW).

The power recovery of release 1.1 holds in the grade's flow: RVT first in synthesis and repair,
synthesis and placement priced on the workload's power, a 30 ps margin in the repairs after the
tree, and the tree's 25 ps skew bound. The placement stage's new repair swaps cells to RVT where it
can (on the release netlist it resized 5,862 cells, 4,403 of them to another Vt), and the Vt mix
stayed at 1.5% SLVT. No further measure was run: the final slack, +58.3 ps at SS, is spent by
recovery on the worst paths first, as run m8 of 1.1 found, and the goal holds with 0.62 mW to spare.

Supply grid
-----------

Static drop at the workload's power and the macros' estimates for 1.0 GHz, fed at the bumps' points:
VDD 15.98 mV (2.28%), VSS 9.64 mV (1.38%). The worst VDD terminals are still the C macros', C1 and
then C0, but 6.8 mV lower than on the 1.3 grid at 1.0 GHz (run grade-carry-save, 2.97%). The grid
builder leaves no warning (1.3's base left two PDN-9521 warnings on the lane straps), and the
release draw's stock DRC markers fall in the same 13 rules as 1.3's, with no M8.S.8 or M9.S.8
marker. V4.M5.AUX.2 counts 6,154 against 5,320, from the narrow macros' M4 to M5 vias.

The spares and the metal-only drill
-----------------------------------

The base holds 54 clusters of 13 spare cells (702 cells), one fewer than 1.3's because the
completion unit's fence, larger by its new stage, covers one site of the spare grid. Every register
lies within 22 µm of a cluster with a free cell of every kind (worst 20.87 µm,
u_sequencer.lane_valid to cluster 27), 52 spare flops hang on core_clk behind the gates of the
registers they serve and 2 on ring_clk, and none is on a scan chain.

eco/drill is function-neutral: an inverter pair in front of a NAND2 of lane 2's special bits, a NAND2
with joined inputs and an inverter in front of the completion unit's C read enable, and a spare flop
on ring_clk that copies packet bit 10 and takes over its functional load. ``make eco-metal
ECO=eco/drill`` took spare_32_inv_1, spare_32_inv_0, spare_13_nand2_0, spare_13_inv_0 and
spare_45_flop_0, rerouted 12 nets and left 0 router markers. ``make eco-signoff ECO=eco/drill``
(signoff/tmu_eco.toml, ``--only frozen,equiv,timing,routing``, its own out folder
build/signoff/tmu-eco-drill):

::

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  slack        36 of 36 items passed, 567 s
   PASS  routing      6 of 6 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 1193 s
   PASS  constrained  19 of 19 items passed, 1193 s
   PASS  sdc          21 of 21 items passed, 1194 s
   SIGNOFF PARTIAL tmu_eco (not signed off): 11 passed

The frozen check found 0 changes to ports, base layers, pins, pin order, outline and clock tree, and
0 cells added, removed, resized or moved. Setup at SS was +56.6 ps and hold at FF +10.5 ps. Slack
through the reconnected pins after the change: g_lane[2].u_lane._6215_/B +205.1 ps setup and
+104.3 ps hold, u_complete._8007_/A +454.8 and +75.3 ps, u_ring._398_/A +4,585.4 and +99.1 ps.

eco/scan_drill, with ``SCAN_HOLD_MARGIN_PS=60``, joined spare_02_flop_0 to chain 0 between
u_c0.rd_data[28] and u_c0.rd_data[30] (0.6 µm more, 498 flops). The stage took five spare buffers in
four rounds, hold at FF going from +17.7 and +18.2 ps to +65.4 and +60.5 ps, the router left 0
markers, and ``make scan-sim`` shifted all 17 chains of its netlist (8,017 flops).

DRC draws
---------

Sign-off's DRC check runs the deck on 41 of the die's 204 windows of a 12 by 17 grid (9.45 by
9.94 µm each) and does not name them. Beside the release run's draw, ``signoff run signoff/tmu.toml
--only drc --seed N -j 2`` ran on the same layout (the development build's DEF, equal to the
release's) for seeds 2 to 46, 45 draws, each with 0 judged markers and none with an M8.S.8 or
M9.S.8 marker. ``scripts/drc_windows.py`` found the windows that each draw clipped. The 46 draws
reached 167 windows. 17 windows that hold standard cells were never drawn: 10,0 10,1 3,2 10,2 7,4
7,12 8,12 7,13 9,13 11,13 7,14 3,15 4,15 7,15 9,15 10,15 11,15 (column and row from the south-west
corner). Most lie east of the lane columns, above B0 and below B1, and the others beside the A
and C macros, where the draws seldom fall, as they did on 1.3. 20 more hold no standard cell. The first 27
draws (the release's and seeds 2 to 15 and 28 to 39) had reached 157 windows and left 22 cell
windows, and the last 19 added 10 windows, 5 of them with cells (5,1 8,4 8,13 10,14 4,16), so more
draws of the same command would add few. The map, by draws that reached each window (9 for nine or
more)::

    16 29811291.111
    15 997..69.1...
    14 9971269.1.1.
    13 9977829.1.1.
    12 9999999....1
    11 99999995511.
    10 999999999..1
     9 99999999911.
     8 9999999891..
     7 999999999...
     6 5999999981.2
     5 679999942.1.
     4 9999999.11..
     3 9999999996.1
     2 949.699999.1
     1 9586669999.2
     0 2899949999.3

Still listed
------------

* Before the placement stage's repair the released netlist places at −4.6 ps on the lanes'
  multiply (two endpoints below zero, −6.9 ps in all) and +0.1 ps on tw_valid into the sequencer's waits (run
  release-norepair), under the +30 ps that RTL work aims at before the tree. Synthesis, building
  the loops to their 360 ps margin, relaxes the other paths by its own estimate; at the 295 ps
  margin the same RTL placed at +20.1 ps (run grade-kept). The stage's repair takes the placement
  to +68.2 ps, and the multiply signs off at +64.2 ps. The RTL split of the multiply cost 0.5 mW
  and 263 µm², over the power goal (runs/grade-closure.rst).
* The spare grid has 54 clusters against 1.3's 55, with the reach kept.
* Register skew at SS is 24.9 ps against the tree's 25 ps bound.
* Sign-off's own mutant draw leaves mutants 7 and 109, which no port shows. The gate check catches
  both.
* 311 compare points of the rtl check rest on random cycles, and the macros' timing and power are
  estimates from typical-only views.
* The tile write unit's staging entries are clocked whenever the unit is busy. A gate per entry
  would save about 0.9 mW at 1.0 GHz, but the locked bench counts 13 gates, so no release adds one.
* The timing models put the port budgets against the clock at the block's pin, so the core must add
  the block's insertion delay, now about as large as the 176 ps that each port path lost
  (doc/integration.rst).
* 17 windows that hold standard cells were reached by none of the 46 DRC draws and are not
  DRC-checked.
* CI took 30.9 minutes on a machine busy with other runs, over its 20-minute aim. The ci target
  has since been changed to run its lines side by side, which took 10.1 minutes from a fresh clone
  (runs/ci-time.rst).
