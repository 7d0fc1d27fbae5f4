Release 1.0
===========

This run signs off the block for release after the closure work on the weaknesses that the run
signoff-subnormal-c left, and with the hand-off views under version control. The layout is the same:
the synthesized netlist and the routed DEF of commit 2f39e37 are byte for byte those of
signoff-subnormal-c, and its GDS differs only in the date fields of its library and cell records.
What changed is around it:

* The locked limits bound the die area at 19,167 µm², the die as built at RTL freeze.
* The RTL assertions wait until their domain's reset has acted, so a bench run from a random start
  passes with them on. The synthesized netlist did not change.
* The interface specification states what the 13 clock gates and the six macro enables do. The bench
  checks it with probes in ``make gate-check``, which sign-off's bench cannot do.
* The bench ends every run with an idle window, so the power window now ends where that window
  starts.
* Nine faults show the project's own checks failing, the views are committed and compared, and the
  loop report, the exceptions report and the integrator read run after sign-off.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 2f39e37 beside the
locked limits, with an empty build folder and 4 threads, in 30 minutes. Then
``signoff run signoff/tmu.toml --release`` ran in the same clone in 24 minutes.

::

   make signoff SIGNOFF_ARGS=--record
   PASS  bench        16 of 16 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  faults       9 of 9 items passed, 32 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: PASS, sign-off and every check of the project

   signoff run signoff/tmu.toml --release
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 27 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

The same two runs from a clean checkout of the release commit 86d2661, which adds only documents,
runs/signoff.csv and scripts/drc_windows.py to 2f39e37, gave the same figures (``make signoff`` now
compares them with runs/signoff.csv, and each run took 30 and 27 minutes)::

   make signoff
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels
   signoff: PASS, sign-off and every check of the project

   signoff run signoff/tmu.toml --release
   PASS  faults       9 of 9 items passed, 35 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

Every check of the project passed in each run: loop report, clock report, Vt mix, cell count,
floorplan check, hand-off views, exceptions report, integrator read, scan shift simulation,
four-state reset simulation and gate check.

An earlier run of commit e1551fc failed two things, both fixed before this run. The scan fault held
the cell models of the scan simulation as built, which a clean build has not yet written when the
faults check runs, so it failed without its fault. And its power, 47.1 mW, took in the idle window
that now ends each bench run.

Figures
-------

==============================  ======================  ======================
Figure                          signoff-subnormal-c     release-1.0
==============================  ======================  ======================
checks passed                   27                      30, and 31 at release
setup, func, SS                 +75.3 ps                +75.3 ps
hold, FF                        +7.7 ps                 +7.7 ps
setup, shift, SS                +698.1 ps               +698.1 ps
placed cells                    41,880                  41,880
SLVT share                      2.7%                    2.7%
die area, goal                  none                    19,166.9 of 19,167 µm²
power at the workload           55.7 mW                 55.7 mW
static drop, VDD and VSS        2.52%, 1.97%            2.52%, 1.97%
accumulate loop, worst lane     +325.3 ps               +325.3 ps
bench runs                      11                      12
line and branch coverage        496, 212 (100%)         508, 218 (100%)
mutants caught by sign-off      29 of 30, 19 of 20      29 of 30, 19 of 20
the same by the gate check      not checked             both survivors caught
faults caught                   none defined            9 of 9
views confirmed                 none                    6 of 6
==============================  ======================  ======================

Accumulate loop of each lane, from the hand-off loop report (build/tmu/handoff/tmu_loops.rpt):

::

   lane  start_register                   end_register                       arrival  required  slack
   0     g_lane[0].u_lane.acc[0]$_DFF_P_  g_lane[0].u_lane.acc[79]$_DFF_P_    982.6    1308.0   325.3
   1     g_lane[1].u_lane.acc[0]$_DFF_P_  g_lane[1].u_lane.acc[77]$_DFF_P_    957.6    1313.7   356.0
   2     g_lane[2].u_lane.acc[0]$_DFF_P_  g_lane[2].u_lane.acc[77]$_DFF_P_    961.8    1317.8   356.1
   3     g_lane[3].u_lane.acc[0]$_DFF_P_  g_lane[3].u_lane.acc[77]$_DFF_P_    944.0    1313.8   369.8
   4     g_lane[4].u_lane.acc[0]$_DFF_P_  g_lane[4].u_lane.acc[77]$_DFF_P_    954.2    1321.4   367.2
   5     g_lane[5].u_lane.acc[0]$_DFF_P_  g_lane[5].u_lane.acc[77]$_DFF_P_    959.8    1311.7   351.9
   6     g_lane[6].u_lane.acc[0]$_DFF_P_  g_lane[6].u_lane.acc[77]$_DFF_P_    954.3    1312.5   358.2
   7     g_lane[7].u_lane.acc[0]$_DFF_P_  g_lane[7].u_lane.acc[77]$_DFF_P_    978.0    1314.9   336.9
   (each: exception none, setup check of core_clk from 0.00 to 1176.00 ps, SS, 5% OCV)

Mutants and the gate check
--------------------------

Sign-off drew the same 50 mutants as before and its bench missed the same two: mutant 7 holds the
clock gate of lane 3 open, and mutant 110 keeps the B0 read enable on between instructions. Neither
changes a port. The bench now checks the gates and macro enables through probes bound into the clock
gate cells and the macro models, but sign-off's design check refuses a bench that binds into the
design (item bench/inside), so the probes run in ``make gate-check`` rather than in the sign-off
bench. With the probes in its bench, sign-off's mutant check caught 30 of 30 and 20 of 20, and its
design check failed. The faults lane3_gate_open and b0_read_idle plant each mutant by hand, and the
gate check fails them with::

   BENCH FAIL lane 3 gate passed edge 30 and lane 0 gate did not (G1)
   BENCH FAIL B macro read at edge 1050 with no A macro read (M1)

A feeder gate held open, the C read gate's SE inverted and a tile-write gate that ignores
CTRL.clock-gate enable each failed the probed bench too (G3, G3 and the gating-clear check).

Faults
------

==========================  ===========================================  ===========================
Fault                       Defect planted in a copy                     Caught by
==========================  ===========================================  ===========================
lane3_loop_multicycle       multicycle path on lane 3's loop             loop report
heavy_clock_leaf            ten times the parasitics on one clock leaf   clock report
slvt_lanes                  every LVT cell of the lanes made SLVT        Vt mix
unplaced_cell               one cell of lane 2 unplaced                  cell count
turned_macro                one A macro turned                           floorplan check
scan_enable_tied            SE of one flop of chain 9 tied low           scan shift simulation
ring_count_reset            ring node count left out of its reset        four-state simulation
lane3_gate_open             lane 3 clock gate held open (mutant 7)       gate check, rule G1
b0_read_idle                B0 read enable held on (mutant 110)          gate check, rule M1
==========================  ===========================================  ===========================

The exceptions report and the integrator read have bad-input targets of their own
(``make exceptions-report-bad``, ``make integrator-read-bad``), which failed as they must.

Timing exceptions
-----------------

``make exceptions-report`` times each mode in a session of its own on the routed database with the
sign-off SS parasitics. Sign-off counts ten exception lines over both modes: the eight path
exceptions of constraints/common.sdc, which both modes read, and one case analysis in each mode's
file. Its 420 excepted endpoints are the 210 endpoints that the path exceptions reach in each mode.

====  ========================================================  =====  =====  ====
Line  Exception and its reason                                  Modes  Setup  Hold
====  ========================================================  =====  =====  ====
E1    max delay 1,176 ps from core_rst_n, whose pin is          both   1      0
      asynchronous and feeds only its synchronizer
E2    no hold from core_rst_n, since a synchronizer's first     both   0      1
      stage needs no hold check on an asynchronous pin
E3    max delay 5,000 ps from ring_rst_n, as E1                 both   1      0
E4    no hold from ring_rst_n, as E2                            both   0      1
E5    max delay 1,176 ps from ring_clk to core_clk, since the   both   69     0
      held request and access settle long before the
      synchronized request reads them
E6    max delay 1,176 ps from core_clk to ring_clk, the same    both   34     0
      for the acknowledge and the read data that it holds
E7    no hold from ring_clk to core_clk, since the clocks are   both   0      69
      asynchronous
E8    no hold from core_clk to ring_clk, as E7                  both   0      34
C1    scan_en held at 0 by case analysis                        func
C2    scan_en held at 1 by case analysis                        shift
====  ========================================================  =====  =====  ====

Setup and hold count endpoints in each mode, and both modes have the same. The timer showed, in both modes:

::

   clock     check    without      with  missing delay_limit  changed  added  single_cycle
   core_clk  setup      16181     16181        0           0        0      0         16181
   core_clk  hold       16181     16181        0           0        0      0         16181
   ring_clk  setup        115       115        0           0        0      0           115
   ring_clk  hold         115       115        0           0        0      0           115
   E1 … E8: covers no same-clock register path

Every core_clk and ring_clk register endpoint keeps the same path and slack with and without the
exceptions, and is checked over one cycle. Each of the eight lanes' 86 loop bits is checked by
library setup at 1,176 ps and by library hold at 0 ps, with none excepted. E2 and E4 remove no path
in this timer, because the reset ports have no input delay and so no hold path. They stand as the
pair that sign-off asks for on an asynchronous input.

DRC coverage
------------

The DRC check runs the deck on 41 of the die's 204 windows of about 9.5 × 9.9 µm, drawn by its
seed. Neither its report nor its log names the windows. The GDS clip that it leaves for each window
shows where the window lies, and scripts/drc_windows.py reads them. Twenty draws (the sign-off run
of signoff-subnormal-c as seed 1, and ``signoff run --only drc --seed N`` for seeds 2 to 20) all
passed with no marker on the GDS of that run, whose records equal those of this run but for their
dates. Together they reached 155 of the 204 windows (``scripts/drc_windows.py`` over the 20 output
folders, ``--die 113.40 169.02 --grid 12 17``, which fails on a folder with one clip removed):

::

    16 .541.19...11
    15 595..46.....
    14 9952433.1...
    13 9635524...1.
    12 9849955....1
    11 589995731...
    10 797797914..1
     9 57885882411.
     8 797956637...
     7 843989484...
     6 256977532..1
     5 24848661111.
     4 2784797.....
     3 9493375661.1
     2 935.259985.1
     1 6134327791.2
     0 1354327971.1

Each digit counts the draws that reached the window (9 for nine or more), with row 16 at the north
edge and column 0 at the west edge, and a dot marks a window that no draw reached. Of the 49 windows
that no draw reached, 22 lie over the B macros, which are black boxes without layout. The other 27
hold standard cells and were not checked: 17 in the north-east corner above B0, 4 in the south-east
corner below B1, and 6 beside the A and C macros. The draws favour windows with more shapes, so the
last ten seeds (11 to 20) added only 16 windows, and none of these sparse corner windows.

Views and the integrator read
-----------------------------

Sign-off compared the six committed views with those of this layout and found them equal (Liberty
with 0 entries differing). The integrator read found all 1,138 signal pins alike in the LEF and the
Liberty, the 1,114 west pins in the interface's order, 13 on the north edge and 11 on the south.
The port slacks of the models differ from flat timing by the block's clock insertion delay, which a
model sees only inside itself, and by at most 3.9 ps beyond it at SS and 2.3 ps at FF on the
optimistic side. doc/integration.rst gives the table.

What the run leaves out
-----------------------

* DRC covered the windows above, not the whole die.
* The rtl check proved all but 293 of 24,733 compare points, which rest on random cycles.
* LVS traces metal and vias to every pin with the macros as black boxes, since ASAP7 has no
  device-level deck and the macros have no layout.
* Paths that touch a macro, and the macros' power, rest on typical-only views and are estimates.
* The gate rules are checked on the RTL only, since synthesis maps the gates to logic.
* The integrator read did not read the TT view.

Correction
----------

Like every layout since the lane band's mesh was made denser, the layout of this run left the
router spacing markers between the VDD and VSS straps of M8 and M9 over the lanes (68 on the
layout of release 1.2), which break the kit's rules M8.S.8 and M9.S.8. Sign-off does not judge those
two rules, so the 0 markers above are judged markers only. runs/supply-markers.rst gives the cause
and the fix of release 1.3.
