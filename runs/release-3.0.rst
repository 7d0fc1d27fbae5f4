Release 3.0
===========

Release 3.0 is the compact derivative of release 2.0: the same RTL, bench, clocks, port budgets,
modes, scan, clock gates and macros in a die of 107.46 × 160.11 µm (17,205.4 µm²), 10.2% under
2.0's 19,166.9 µm², on new base layers built from RTL to GDS. runs/compact-trial.rst records the
trial placements that set the arrangement and the floorplan check's bounds.

What changed against release-2.0:

* The floorplan is designed anew around the lanes' room (doc/plan.rst, section The compact
  outline). The A pair stands above the B pair in the north-east corner, the lane band runs the
  core's full height with 5,754.0 µm² of lane fence, the trunk is placed where both columns get the
  same room, and the completion fence lies south of the B pair beside lane 7.
* The M8 and M9 mesh is one pattern of 1.0 µm straps at a 4 µm pitch over the whole core, and the
  bump feed points are written again for the outline.
* The spare grid follows the floorplan's strips, with a column in each macro front, and holds 50
  clusters.
* The west pins keep 2.0's order, tightened until the lowest clears the margin, and the pin check
  holds them to 2.0's table in name, edge and order.
* The placement stage holds the ports' nets, so that every switching port keeps its buffer, and the
  clock tree is built for skew alone with its cells at most 30 µm apart.
* The floorplan check holds the compact outline, 67% placed and 69% routed, A0 above B0, and the
  4 µm mesh over every lane fence.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit d58a660 beside
the locked limits, with an empty build folder and the flow at its pinned 4 threads, and then
``signoff run signoff/tmu.toml --release -j 8 --out build/signoff/tmu-release`` in the same clone.
The clone's routed DEF (sha256 ce583a33...) equals that of the development build, on which the
drills and the extra DRC draws ran. CI (``.ci/run`` with CI=true and an empty HOME, from a fresh
clone of the same commit) passed in 9.3 minutes, with two DRC draws of 2 cores each beside it.

::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8                      (63 minutes)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      8 of 8 items passed, 9 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  routing      6 of 6 items passed, 1666 s
   PASS  bench        16 of 16 items passed, 1445 s
   PASS  rtl          7 of 7 items passed, 1843 s
   PASS  power        4 of 4 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2277 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 688 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, record
   loop_report: PASS, worst lane slack 130.69 ps, report in build/tmu/final/loops.rpt
   clock_report: PASS, register skew within 25 ps for every clock and corner
   spare_map: PASS, 650 spare cells in 50 clusters, 0 used, every register within 22 um of a
     cluster with a free cell of every gate kind
   floorplan_check: 34 passed, 0 failed
   pin_check: PASS, the 1138 signal pins of build/tmu/handoff/tmu.lef match the 1138 of
     tests/cases/pins_release_2.0.tsv in name, edge and order along each edge
   signoff: PASS, sign-off and every check of the project

::

   signoff run signoff/tmu.toml --release -j 8 --out build/signoff/tmu-release     (48 minutes)
   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  routing      6 of 6 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 2094 s
   PASS  ir           2 of 2 items passed, 2252 s
   PASS  faults       18 of 18 items passed, 609 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

The release commit is d58a660, on which both runs were made. The commits after it change documents,
runs/, scripts/drc_windows.py, which reads sign-off's DRC clips, and flow/flow.mk's stage stamps,
which now hash each stage's database beside its DEF; CI passed on that last change from a fresh
clone (run ci-compact-stamps).

Before and after
----------------

==============================================  ===============  ===================  ===================
Figure                                          Asked            release-2.0          release-3.0
==============================================  ===============  ===================  ===================
die                                             ≤ 17,250 µm²     19,166.9 µm²,        17,205.4 µm²,
                                                (3.0)            113.40 × 169.02 µm   107.46 × 160.11 µm
core_clk period, func                           locked           1.0 ns               1.0 ns
setup, func, SS, worst and total negative       ≥ 0              +58.3 ps, 0          +64.5 ps, 0
hold, func, SS, TT and FF                       ≥ 0              +28.2, +16.8, +10.5  +26.8, +17.8, +10.5
every lane's loop, SS with OCV, no exception    ≥ +50 ps         +81.1 to +135.6      +130.7 to +169.1
setup, shift, SS                                ≥ 0              +375.6 ps            +359.8 ps
logic power at the workload                     ≤ 23.0 mW        22.38 mW             21.71 mW
power at the workload, macros' estimate in      none             63.63 mW             62.96 mW
static drop VDD, VSS                            ≤ 3%             2.28%, 1.38%         1.32%, 1.30%
placement, with spares; routed                  none (3.0: 67%,  58.64, 59.04%;       65.32, 65.73%;
                                                69%)             59.87%               66.58%
lane fences, own cells                          ≤ 71%            69.8 to 70.7%        69.3 to 69.8%
placed cells, spares                            none             44,899, 702          44,549, 650
SLVT, LVT, RVT                                  SLVT ≤ 35%       1.5, 7.4, 91.1%      1.9, 11.2, 86.9%
register skew, SS (clock report)                ≤ 25 ps          24.9 ps              19.7 ps
mean insertion delay, SS                        none             179.6 ps             232.7 ps
port register skew, clock slew                  ≤ 30 ps, 60 ps   10.5, 33.1 ps        8.7, 51.3 ps
spare reach, worst register                     ≤ 22 µm          20.87 µm             18.44 µm
signal pins                                     2.0's order      1,138 equal to 1.3   1,138 in 2.0's
                                                                                      name, edge, order
retire interval                                 ≤ 520            512                  512
coverage, lines and branches                    ≥ 90%            526 and 222, 100%    526 and 222, 100%
mutants                                         26/30, 14/20     29/30, 19/20         29/30, 19/20
router markers, judged DRC markers              0                0, 0                 0, 0
==============================================  ===============  ===================  ===================

Ten worst setup endpoints at SS in the functional mode (sign-off's timing of release-3.0,
scripts/worst_endpoints.py), and the worst of each group::

    slack_ps  unit            endpoint                                         start
     +64.5    u_cg_tile_write u_cg_tile_write.u_icg/ENA                        tw_valid
     +67.2    u_tile_write    u_tile_write.entry_data[539]/D                   tw_valid
     +68.2    u_tile_write    u_tile_write.entry_data[745]/D                   tw_valid
     +69.9    u_tile_write    u_tile_write.entry_data[357]/D                   tw_valid
     +72.3    u_tile_write    u_tile_write.entry_data[520]/D                   tw_valid
     +73.7    u_complete      u_complete.total_s5[116]/D                       u_complete.c_sign_s4
     +74.7    u_tile_write    u_tile_write.entry_data[910]/D                   tw_valid
     +77.0    u_tile_write    u_tile_write.entry_data[747]/D                   tw_valid
     +77.2    u_tile_write    u_tile_write.entry_data[1003]/D                  tw_valid
     +79.9    lane            g_lane[0].u_lane.product_l2[0][21]/D             g_lane[0].u_lane.fraction_l1[0][7]

     +96.5    u_sequencer     u_sequencer.tw_op_wait[*]                        tw_valid
    +123.0    port            tw_ready                                         u_tile_write.ready_q
    +182.2    u_c_read        u_c_read.word[*]                                 cr_ready
    +235.7    u_ring_regs     u_ring_regs.icount[*]                            u_ring_regs.icount[*]
    +251.6    u_feeder        u_feeder.lane_b[*]                               scan_in[*]
    +748.0    u_ring          u_ring.packet[*]                                 u_ring_regs.done

Each lane's loop at SS with 5% OCV and no exception (make loop-report on sign-off's parasitics):

==========  ======  ======  ======  ======  ======  ======  ======  ======
Lane        0       1       2       3       4       5       6       7
==========  ======  ======  ======  ======  ======  ======  ======  ======
Slack (ps)  +130.7  +151.9  +147.0  +163.9  +148.8  +137.7  +169.1  +159.2
==========  ======  ======  ======  ======  ======  ======  ======  ======

Logic power at the workload by kind (``make power-breakdown`` on the release run):

==================================  =======  =======
Kind                                Cells    mW
==================================  =======  =======
flop clock pins                     8,016    6.74
logic                               23,041   5.37
flop data                                    3.92
clock tree                          261      2.86
logic repeaters                     8,734    1.62
repair                              1,420    0.73
port buffers                        1,110    0.28
hold buffers                        1,086    0.10
spares                              650      0.04
clock gates                         13       0.04
all logic                                    21.71
==================================  =======  =======

The clock tree has 261 cells against 257 in release 2.0 and draws 0.56 mW less, on shorter wires.
The lanes draw 1.55 to 1.59 mW each, the completion unit 1.76 mW, the tile write unit 1.74 mW and
the feeder 0.83 mW. The static drop is 9.27 mV (1.32%) on VDD at u_c1 and 9.11 mV (1.30%) on VSS at
u_c0, against 15.98 and 9.64 mV in release 2.0: the 4 µm mesh now covers the whole core, and every
pad lands on two or more straps of its rail.

Closure
-------

Trial-3's layout (runs/compact-trial.rst) routed at +51.6 ps with every check of the project
passing, and sign-off's layout and timing groups failed only its port buffers (run compact-dev-1).
Two fixes followed, each at its cause.

The port buffers. The timing-driven global placement had hung logic on tw_valid and tw_buf[2:1]
ahead of any buffer, and buffer_ports then left those ports alone. The placement stage now holds
the ports' nets through global placement, and the net between each port and its buffer for the rest
of the flow (run compact-port-buffers). The new placement moved the tree, and the register skew at
SS came to 25.8 ps on the routed layout, over the 25 ps bound, from g_lane[6].u_lane.result[7]
(181.7 ps) to u_ring_regs.icount[29] (207.5 ps). By unit, the lanes arrived at a mean of 184 to
194 ps and the B front's units late: the ring registers at 205.0 ps, the feeder at 199.2 ps and the
sequencer at 197.0 ps, 70 µm from the tree's root at the end of long tree wires.

The tree. Built with its cells at most 30 µm apart (the builder had kept 44 µm), the same placement
gave 19.7 ps at SS and 12.6 ps at FF, and the loops rose from +78.8 to +121.8 ps, because the
accumulator bits of a lane now share better-matched leaves (run compact-tree-30). It costs 91 tree
cells and 45 ps of insertion delay. Two other tries on the same cause were not kept: feeding the
macros' clock buffers from the tree's root took every macro's hold buffers away but raised the
skew to 29.6 ps, and a repair of the built tree was undone by its own judge, which counts the macros
clocked early on purpose.

=============================================  =====================  =====================
Figure, routed layout of the flow              compact-port-buffers   compact-tree-30
=============================================  =====================  =====================
setup at SS, hold at FF                        +47.7 ps, +11.5 ps     +61.6 ps, +10.7 ps
register skew at SS, FF                        25.8 ps, 17.0 ps       19.7 ps, 12.6 ps
mean insertion delay at SS                     189.5 ps               233.4 ps
worst lane loop                                +78.8 ps               +121.8 ps
hold buffers at the macros                     59 at B0, 11 at the A  1 at B0
                                               pair
=============================================  =====================  =====================

The routed DEF of compact-tree-30 (sha256 bb24aa46...) is the one that the release clone built.

ECO drill
---------

``make eco-metal ECO=eco/drill`` on the 3.0 base took 5 spares (spare_31_inv_0 and _1 in lane 2,
spare_11_nand2_0 and spare_11_inv_0 in the completion unit, spare_44_flop_0 on ring_clk in the
room east of A0), rerouted 12 nets and left 0 router markers. ``make eco-signoff ECO=eco/drill``
(signoff/tmu_eco.toml, [frozen] against the 3.0 base, ``--only frozen,equiv,timing,routing``, its
own --out) passed frozen 6 of 6, equiv 6 of 6, slack 36 of 36 and routing 6 of 6, with the clocks,
electrical, constrained and sdc items, 11 groups in all, SIGNOFF PARTIAL as --only gives, at setup
+64.5 ps and hold +10.5 ps. eco/scan_drill (``SCAN_HOLD_MARGIN_PS=60``) took spare_01_flop_0, which
the change now names because cluster 02 of the new base sits on a gated clock, joined it to chain
1 between u_c_read.cr_data[492] and u_c0.rd_data[32], and in four rounds put six spare buffers in
front of the two new links, whose hold at FF reached +73.6 and +78.3 ps; 0 router markers, and
``make scan-sim`` on its netlist shifted all 17 chains (8,017 flops).

DRC draws
---------

Sign-off's DRC check runs the deck on 38 of the die's 187 windows, an 11 by 17 grid of about
9.8 by 9.4 µm, and does not name them. Beside the release run's draw, ``signoff run
signoff/tmu.toml --only drc --seed N -j 2`` ran for seeds 2 to 12, each with 0 judged markers. Seeds
2 and 3 drew the layout of the development build before the supply connections of its fillers and
spares were restored (DEF bb24aa46...); its cells, signal wires and supply wiring equal the
release's, and only the lists of supply connections differ. Seeds 4 to 12 drew the release layout
itself. ``scripts/drc_windows.py`` found the windows that each draw clipped; one clip of seed 2
lay over C1, where the clip's margins outnumber the window's own shapes, and the script placed it
by the middle of its shapes. The 12 draws reached 134 windows. 16 windows that hold standard cells
were never drawn: 1,1 1,2 7,2 7,5 7,12 8,12 7,13 9,13 6,14 7,14 9,14 6,15 7,15 9,15 7,16 9,16
(column and row from the south-west corner). Twelve lie in the north-east corner, in the A
channel and the room east of A0, where the draws seldom fall, two beside C1 and two in the B front.
37 more hold no standard cell. Each draw takes about 25 minutes on 2 cores; the last three added
11 windows and the last one 2, so more draws of the same command would add few. The map, by draws that reached each window (9 for nine or
more)::

     16 1341421...1
     15 668333.....
     14 535353..1..
     13 6355513....
     12 5339611....
     11 33675333...
     10 45434261...
      9 24435444.1.
      8 67583231...
      7 44254616...
      6 13154423...
      5 1241624...1
      4 15424661...
      3 7111141....
      2 6..1152.121
      1 2..41344364
      0 1414.326351

What was not run
----------------

* DRC of the 53 windows that no draw reached, 16 of them with standard cells.
* Sign-off of eco/scan_drill's layout; its scan shift simulation ran and passed.
* A drop or power analysis with cell delays (sign-off's activity has none, so glitch power is left
  out) and any LVS with extracted devices, which the kit's flow does not have for ASAP7.
* Detailed routing and sign-off of the trial layouts, beyond compact-dev-1's partial run.
* Rebuilds of releases 1.0 to 2.0.

Still listed
------------

* DRC is sampled, and the windows listed above were never drawn.
* The room east of A0, about 950 µm², holds only taps and spare clusters (runs/compact-trial.rst).
* The mean insertion delay is 232.7 ps, 53 ps more than in release 2.0, from the tree's 30 µm
  cell spacing; the core adds it to the models' port paths (doc/integration.rst).
* The supply mesh differs from 2.0's pattern (one 4 µm pattern over the core, CR1 and CR2).
* Before the tree the released netlist places at −1.9 ps on the scan_in[14] path in the
  functional mode, and every functional path at +55.8 ps or more (make place-report).
* Mutants 7 and 109 survive sign-off's bench, and make gate-check catches both.
* 310 compare points of the rtl check rest on 64 random runs of 20,000 cycles, in the completion
  unit, and the macros' timing and power are estimates.
* Releases 1.0 to 2.0 were not rebuilt in this work; each builds from its own commit.
