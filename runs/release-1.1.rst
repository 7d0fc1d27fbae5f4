Release 1.1
===========

Release 1.1 recovers logic power at the same function, clock, outline, bench and workload as release
1.0. The goal ``logic_power_mw = power_mw - macro_power_mw`` of at most 19.0 mW stands in
signoff/tmu.toml. runs/power-recovery.rst holds the breakdown of 1.0, every measure tried and what
each saved; this record holds the release run and the before-and-after table.

What changed against release-1.0:

* Synthesis reads the bench's workload (``make workload``: test=workload on the RTL, dumped and cut
  to sign-off's power window) and builds with a price on power, its own clock gating off, and with
  RVT cells beside LVT and SLVT.
* Placement and repair price the same workload, through a hook of the layout tool.
* Setup repair aims 30 ps beyond the clock at SS at every stage, so that the slower cells keep the
  +35 ps margin.
* The floorplan takes the frozen core, 111.24 × 166.86 µm, as given, where it sized the core from
  the netlist before; the die is the 113.40 × 169.02 µm of RTL freeze.
* The floorplan check judges the frozen size, and each lane's own cells at the plan's 70% with a
  point for placement repair.
* The RTL keeps the assertion-only reset flags out of synthesis (``ifndef SYNTHESIS``), so synthesis
  logs no warning; the netlist did not change by it.
* The integrator read covers TT beside SS and FF.
* The hand-off views are regenerated from the new layout.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 4f6b072 beside the locked
limits, with an empty build folder and 4 threads, and then ``signoff run signoff/tmu.toml --release``
in the same clone. The commits after 4f6b072 change documents and runs/ only.

::

   make signoff SIGNOFF_ARGS=--record                                  (51 minutes)
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  bench        16 of 16 items passed, 985 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  mutants      2 of 2 items passed, 2132 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 56 s
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: PASS, sign-off and every check of the project

   signoff run signoff/tmu.toml --release                              (19 minutes)
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 69 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, antenna, levels

The goals are the retire overhead, the die area and the logic power
(``logic_power_mw=18.781``, at most 19.0). The routed DEF (sha256 7f5ad606...) is byte for byte the
one that the power record measured as power-1.1. The release commit adds runs/signoff.csv, this
record and the README's commit line to 4f6b072; no second run was made from it.

A first run of the same layout, from a clean checkout of commit ed6c0f4, failed one check:
sign-off's faults check found that the fault slvt_lanes no longer made the Vt mix fail, since it
turned only the lanes' LVT cells to SLVT and most of them are now RVT (SLVT share 1.9%). Commit
4f6b072 makes it turn the RVT cells too (61.2%, which the Vt mix fails). Every other check of that
run passed, sign-off's 29 and the project's, with the figures below.

Before and after
----------------

==============================  ======================  ======================
Figure                          release-1.0             release-1.1
==============================  ======================  ======================
setup, func, SS                 +75.3 ps                +56.5 ps
hold, FF                        +7.7 ps                 +11.7 ps
setup, shift, SS                +698.1 ps               +458.0 ps
TNS                             0                       0
accumulate loop, worst lane     +325.3 ps               +184.5 ps (lane 5)
accumulate loop, best lane      +369.8 ps               +335.0 ps (lane 4)
retire interval                 512 cycles              512 cycles
logic power at the workload     20.54 mW                18.78 mW (goal ≤ 19.0)
power, macros included          55.7 mW                 53.9 mW
macros' power (estimate)        35.16 mW                35.15 mW
clock power                     3.36 mW                 3.09 mW
sequential power                9.40 mW                 8.86 mW
combinational power             7.78 mW                 6.83 mW
static drop, VDD and VSS        2.52%, 1.97%            2.51%, 1.97%
die area                        19,166.9 µm²            19,166.9 µm²
utilization, placed and routed  57.0%, 58.5%            57.8%, 58.7%
cells at synthesis              37,050                  38,514
placed cells                    41,880                  42,612
threshold flavours              LVT 97.3%, SLVT 2.7%    RVT 93.4%, LVT 5.3%,
                                                        SLVT 1.3%
clock insertion, core_clk SS    192.6 ps                182.3 ps
port register skew, core_clk    6.9 ps (SS)             9.2 ps (SS)
register skew, core_clk SS      17.9 ps                 21.5 ps
bench runs                      12                      12
line and branch coverage        508, 218 (100%)         508, 218 (100%)
mutants caught by sign-off      29 of 30, 19 of 20      29 of 30, 19 of 20
faults caught                   9 of 9                  9 of 9
views confirmed                 6 of 6                  6 of 6
DRC, LVS                        0 markers, clean        0 markers, clean
==============================  ======================  ======================

Logic power by unit and by kind, 1.0 against 1.1, is in runs/power-recovery.rst (run power-1.1 is
this layout): the lanes 11.46 → 10.71 mW, the cells that the layout adds 4.80 → 4.07 mW, tile write
1.59 → 1.46, completion unit 1.28 → 1.22, feeder 0.72 → 0.67, C read 0.29 → 0.27, the rest 0.39 →
0.38; by kind, the registers' clock pins 5.78 → 5.56, their data 3.62 → 3.30, the tree 3.28 → 3.01,
hold buffers 0.28 → 0.11, repair buffers 0.92 → 0.65, logic 5.18 → 4.60, and synthesis's repeaters
1.14 → 1.25. The macros' power is an estimate and not part of the goal.

The measures and what each saved, from the runs of the record: RVT cells 1.28 mW, the power test in
placement and repair 0.39 mW, synthesis priced on power 0.47 mW, the power test with a 30 ps setup
margin in place of 40 ps 0.30 mW; the loop margin (0.07 mW) and power recovery on the routed layout
(nothing) were not kept, and the tree's slew aim (0.46 mW) was dropped because the routed tree then
broke its own skew bound.

The margins that the job asked to keep: setup at SS +56.5 ps (at least +35), hold at FF +11.7 ps
(at least +6), and every lane's loop +184.5 ps or more with no exception (at least +100), from the
hand-off loop report:

::

   lane  start_register                    end_register                      arrival  required  slack
   0     g_lane[0].u_lane.acc[9]$_DFF_P_   g_lane[0].u_lane.acc[76]$_DFF_P_   1100.7    1289.4  188.7
   1     g_lane[1].u_lane.acc[40]$_DFF_P_  g_lane[1].u_lane.acc[85]$_DFF_P_   1018.2    1304.5  286.3
   2     g_lane[2].u_lane.acc[7]$_DFF_P_   g_lane[2].u_lane.acc[78]$_DFF_P_   1085.5    1302.9  217.4
   3     g_lane[3].u_lane.acc[40]$_DFF_P_  g_lane[3].u_lane.acc[85]$_DFF_P_    987.2    1298.3  311.2
   4     g_lane[4].u_lane.acc[54]$_DFF_P_  g_lane[4].u_lane.acc[83]$_DFF_P_    964.9    1299.9  335.0
   5     g_lane[5].u_lane.acc[9]$_DFF_P_   g_lane[5].u_lane.acc[76]$_DFF_P_   1116.7    1301.1  184.5
   6     g_lane[6].u_lane.acc[40]$_DFF_P_  g_lane[6].u_lane.acc[85]$_DFF_P_   1046.3    1304.7  258.4
   7     g_lane[7].u_lane.acc[9]$_DFF_P_   g_lane[7].u_lane.acc[78]$_DFF_P_   1006.7    1296.7  290.0
   (each: exception none, setup check of core_clk from 0.00 to 1176.00 ps, SS, 5% OCV)

Project checks
--------------

Every check of the project passed: loop report, clock report (register skew 21.5 ps at SS and 18.7
ps at FF, within the tree's 25 ps), Vt mix (SLVT 1.3%), cell count (42,612, 83.6% of the plan's
51,000), floorplan check of the final DEF (32 items; each lane's own cells 69.2 to 69.8%, 70.5 to
71.8% with the buffers that placement and the tree added), hand-off views, exceptions report (the
same 10 exceptions and 420 endpoints as in 1.0, no same-clock register path and no loop under one),
integrator read at SS, TT and FF (the models differ from flat timing by the insertion delay and at
most +4.6, +1.1 and +0.7 ps beyond it), scan shift simulation, four-state reset simulation and the
gate check. Synthesis logged notes only, no warning.

The same two mutants survive sign-off's bench as in 1.0 (7, a lane clock gate held open; 110, the
B0 read enable held on between instructions), and the gate check catches both (faults lane3_gate_open
and b0_read_idle).

What the run leaves out
-----------------------

* DRC ran its one draw of 41 of the 204 windows on this layout, with no marker. The 20 draws of
  release 1.0 were on the 1.0 layout; the windows that no draw reached there (27 with standard cells)
  stay unchecked, and this layout's other 163 windows had no draw of their own.
* The rtl check proved all but 293 compare points, which rest on random cycles, as in 1.0.
* LVS traces metal and vias to every pin with the macros as black boxes, since ASAP7 has no
  device-level deck and the macros have no layout.
* Paths that touch a macro, and the macros' power, rest on typical-only views and are estimates.
* The gate rules are checked on the RTL only, since synthesis maps the gates to logic.

Correction
----------

Like every layout since the lane band's mesh was made denser, the layout of this run left the
router spacing markers between the VDD and VSS straps of M8 and M9 over the lanes (68 on the
layout of release 1.2), which break the kit's rules M8.S.8 and M9.S.8. Sign-off does not judge those
two rules, so the 0 markers above are judged markers only. runs/supply-markers.rst gives the cause
and the fix of release 1.3.
