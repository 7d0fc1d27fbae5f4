Release 1.2
===========

Release 1.2 puts spare cells into the base layers and adds a metal-only ECO stage, at the same RTL,
bench, limits, clock, outline and workload as release 1.1. doc/plan.rst, section Spares, gives the
plan: 55 clusters of 13 RVT cells, 715 in all, within 22 µm of every register. The drill that proves
the ECO stage has its own record (runs/eco-drill.rst).

What changed against release-1.1:

* A stage after placement (``make spares``, flow/spares.tcl) fixes the clusters among the placed
  cells, ties their inputs low, puts each spare flop on the clock of the registers nearest to it,
  keeps repair off the spare gates and legalizes the cells around them. The tree, the later stages
  and filler insertion keep the spares where they are.
* The spare map (views/tmu_spares.tsv, ``make spare-map``) joins the hand-off views and sign-off's
  rebuilt check, and ``make spare-map`` fails when a register is out of reach; the fault
  dropped_spare_clusters shows it failing. The cell count, the Vt mix and the power breakdown list
  the spares apart, and the scan trace and the floorplan check leave the unchained spare flops out.
* ``make eco-metal`` and ``make eco-signoff`` run a metal-only change and its sign-off with
  signoff/tmu_eco.toml. The settings that the block and its ECO layouts share moved from
  signoff/tmu.toml to signoff/tmu.common.toml, unchanged.
* The views are written again from the new layout; the LEF did not change.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit f866dc7 beside the locked
limits, with an empty build folder and 4 threads, and then ``signoff run signoff/tmu.toml
--release`` in the same clone. The commits after f866dc7 change documents, runs/ and the reporting
script scripts/drc_windows.py only.

::

   make signoff SIGNOFF_ARGS=--record                                  (52 minutes)
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  power        4 of 4 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  mutants      2 of 2 items passed, 2222 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 69 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: PASS, sign-off and every check of the project

   signoff run signoff/tmu.toml --release                              (41 minutes)
   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 70 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

Before it, a partial run on the first layout with spares (spares-s1 in runs.csv: ``--only
design,slack,power,electrical,equiv,rtl``) passed every group it ran. With the size and structure
checks of the full run, that shows that sign-off takes the spare cells, which the RTL lacks, with
no entry of the configuration.

The goals are the retire overhead, the die area and the logic power (``logic_power_mw=18.648``, at
most 19.0). The routed DEF (sha256 df5eb81e...) is byte for byte that of the development build on
which the drill and the extra DRC draws ran. The release run took longer than 1.1's because two
loops of DRC draws ran beside it.

Before and after
----------------

==============================  ======================  ======================
Figure                          release-1.1             release-1.2
==============================  ======================  ======================
setup, func, SS                 +56.5 ps                +78.2 ps
hold, FF                        +11.7 ps                +11.1 ps
setup, shift, SS                +458.0 ps               +464.4 ps
TNS                             0                       0
accumulate loop, worst lane     +184.5 ps (lane 5)      +271.0 ps (lane 4)
accumulate loop, best lane      +335.0 ps (lane 4)      +319.8 ps (lane 2)
retire interval                 512 cycles              512 cycles
logic power at the workload     18.78 mW                18.65 mW (goal ≤ 19.0)
power, macros included          53.9 mW                 53.8 mW
macros' power (estimate)        35.15 mW                35.15 mW
clock power                     3.09 mW                 2.97 mW
static drop, VDD and VSS        2.51%, 1.97%            2.51%, 1.96%
die area                        19,166.9 µm²            19,166.9 µm²
utilization, placed and routed  57.8%, 58.7%            58.2%, 58.8%
cells at synthesis              38,514                  38,514
placed cells                    42,612                  42,778
spare cells                     none                    715 in 55 clusters,
                                                        76.2 µm²
threshold flavours              RVT 93.4%, LVT 5.3%,    RVT 92.2%, LVT 6.3%,
                                SLVT 1.3%               SLVT 1.5%
clock tree cells                313                     239
hold buffers before the macros  212                     50
clock insertion, core_clk SS    182.3 ps                166.5 ps
port register skew, core_clk    9.2 ps (SS)             10.9 ps (SS)
register skew, core_clk SS      21.5 ps                 20.6 ps
bench runs                      12                      12
line and branch coverage        508, 218 (100%)         508, 218 (100%)
mutants caught by sign-off      29 of 30, 19 of 20      29 of 30, 19 of 20
faults caught                   9 of 9                  10 of 10
views confirmed                 6 of 6                  7 of 7
DRC, LVS                        0 markers, clean        0 markers, clean
==============================  ======================  ======================

Every limit and goal of 1.1 holds: setup at SS +78.2 ps (at least +35), hold at FF +11.1 ps (at
least +6), every lane's loop +271.0 ps or more with no exception (at least +100), logic power 18.65
mW (at most 19.0) and the die area. The floorplan check's bounds did not move: placement utilization
58.2% with the spares (at most 59%), and each lane's own cells 69.3 to 70.1% (at most 71%), 71.0 to
72.5% with the buffers that placement and the tree add and the spares in the fence.

The layout was built again around the spares with the same settings, so its tree, repair and
routing differ from 1.1's. The new tree has fewer cells and the macros' hold took fewer buffers,
which is why the logic power fell a little although the spares add to it. Setup and the worst loop
came out wider; that is the scatter of a new layout and not a method to rely on.

The spares' cost
----------------

The 715 spares take 76.2 µm², 1.2% of the 6,365 µm² of the other cells, and raise placement
utilization by 0.4 points. From the power breakdown of this run (``make power-breakdown``), the
spares draw 0.043 mW at the workload, nearly all of it the internal power of the 55 flops' clock
pins, and leak less than 0.001 mW at TT. The tree cells that reach the spare flops are counted with
the tree, which has 239 cells and 2.85 mW in all.

==================  ======  =========
Kind                Cells   mW
==================  ======  =========
flop clock pins     7,766   5.548
flop data                   3.292
clock tree          239     2.849
logic               22,690  4.603
logic repeaters     7,638   1.261
repair, all         1,767   0.645
port buffers        1,108   0.227
clock gates         13      0.125
hold buffers        624     0.055
spare cells         715     0.043
==================  ======  =========

DRC draws
---------

The command runs its deck on 41 of the die's 204 windows of about 9.5 × 9.9 µm a draw. Beside the
release run's own draw (seed 1), ``signoff run signoff/tmu.toml --only drc --seed N`` ran for seeds
2 to 17 on the same GDS, all with 0 markers. scripts/drc_windows.py over the 17 output
folders (``--die 113.40 169.02 --grid 12 17 --layout build/tmu/final/tmu.def``) counts the windows
that they reached:

::

     16 .341.19...11
     15 784..45.....
     14 6922132.1...
     13 9533314.....
     12 5759933....1
     11 479873631...
     10 466673815..1
      9 3587879531..
      8 697955715...
      7 543876543...
      6 245966551..1
      5 1272844.411.
      4 2773687.....
      3 8372376551.1
      2 915.248864.1
      1 5.234.6983.1
      0 1333415881.1

Each digit is the number of draws that reached a window (9 for nine or more), north at the top,
with columns of 9.45 µm from the west edge and rows of 9.94 µm from the south edge. The 17 draws
reached 150 of the 204 windows. Of the 54 never reached, 31 hold no standard cell but fill and
taps, most of them over the B macros, which are black boxes. The other 23 hold standard cells and
were not DRC-checked (column,row): 17 in the north, above B0 and beside the A macros (7,12 8,12
7,13 8,13 9,13 10,13 11,13 10,14 11,14 3,15 4,15 7,15 8,15 9,15 11,15 0,16 4,16), and 6 in the
south, beside the C macros and in front of B1 (1,1 5,1 10,1 3,2 7,4 7,5). The draws favour dense
windows, and seeds 11 to 17 added only 11 windows. The
draws of seeds 2 to 17 read the development build's GDS, which KLayout's layout comparison finds
identical to the release GDS; the two files differ only in their date fields.

Project checks
--------------

Every check of the project passed: loop report (+271.0 to +319.8 ps), clock report (register skew
20.6 ps at SS and 16.2 ps at FF, within the tree's 25 ps), Vt mix (SLVT 1.5%, the 715 spares RVT),
cell count (42,778, 715 spares, 83.9% of the plan's 51,000), spare map (every register within 22
µm, the worst 21.25 µm, u_sequencer.q_cr_wait[0] to cluster 27, between the lane columns),
floorplan check of the final DEF, hand-off views, exceptions report (the same 10 exceptions and 420
endpoints), integrator read at SS, TT and FF (the models differ from flat timing by the insertion
delay and at most +4.5, +1.6 and +1.2 ps beyond it), scan shift simulation of the 17 chains,
four-state reset simulation and the gate check.

Correction
----------

The layout of this run left the router 68 spacing markers between the VDD and VSS straps of M8
and M9 over the lanes, which break the kit's rules M8.S.8 and M9.S.8. Sign-off does not judge those
two rules, so the 0 markers above are judged markers only. runs/supply-markers.rst gives the cause
and the fix of release 1.3.
