Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 775d941 with an empty build
folder, after the feed and mesh change and the register-file model change. Synthesis to the hand-off
views took about 4 minutes, and the sign-off command 25 minutes on 4 threads. The verdict was
``SIGNOFF PASS tmu: 27 passed``, and every script of the project passed. The run wrote
runs/signoff.csv, and doc/floorplan.png is the picture of its placed floorplan. The lock check, which the clone cannot run because the locked files lie outside
it, passed separately in the working tree (``signoff run --only lock``).

::

   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 172 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  crossings    7 of 7 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 369 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  bench        14 of 14 items passed, 830 s
   PASS  clocks       16 of 16 items passed, 856 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  routing      6 of 6 items passed, 938 s
   PASS  coverage     3 of 3 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  gatesim      20 of 20 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ===========  ===========  ===========
Timing (ps)                     SS           TT           FF
==============================  ===========  ===========  ===========
setup, func                     +70.0        +248.0       +309.7
hold, func                      +29.6        +16.7        +8.3
setup, shift                    +694.7       +836.7       +915.0
hold, shift                     +29.6        +16.7        +8.3
==============================  ===========  ===========  ===========

TNS is 0 in every mode and corner. core_clk reaches its 7,707 registers 196.6 ps after the pin at
SS with 17.7 ps of skew, and the macros 16 to 59 ps before them. ring_clk reaches its 59 registers
in 108.2 ps with 3.2 ps of skew.

======================================  ============================================
Figure                                  Value
======================================  ============================================
die                                     113.40 × 169.02 µm, 19,166.9 µm²
core                                    111.24 × 166.86 µm, aspect 1.500
utilization at placement, final         57.0%, 58.4%
placed cells, synthesized cells         41,441, 37,062
registers                               7,766
SLVT share                              1.9% (769 of 41,441)
power at the workload                   55.6 mW, of which 35.2 mW in the macros
static drop                             VDD 17.7 mV (2.53%), VSS 13.8 mV (1.97%)
router markers, DRC markers, LVS        0, 0, clean
wire                                    290,612 µm, 418,745 vias
coverage                                100% of lines, 100% of branches
mutants                                 29 of 30, 19 of 20 in control logic
retire interval                         512 cycles (limit 520)
======================================  ============================================

Accumulate loop of each lane at SS with 5% OCV and the sign-off parasitics (``make loop-report``):

====  =====  =====  =====  =====  =====  =====  =====  =====
Lane  0      1      2      3      4      5      6      7
====  =====  =====  =====  =====  =====  =====  =====  =====
ps    340.6  348.0  348.6  351.6  348.1  338.1  352.4  354.1
====  =====  =====  =====  =====  =====  =====  =====  =====

What the run leaves out
-----------------------

* DRC ran on 41 of the die's 204 windows of 10 µm, as the command samples them. Four more draws
  on the same GDS (``signoff run --only drc --seed 2`` to ``--seed 5``) passed too, each on 41
  windows. The draws may overlap, and which windows they covered together was not worked out, so
  some windows may not have been checked. 37,893 markers lie in 16 rules that stock blocks break too
  and are not judged.
* The rtl check proved all but 296 of 24,733 compare points. Those, in the completion unit's
  normalization, rest on 20,000 random cycles, and equiv proved the final netlist equal to the
  synthesized one.
* LVS traces metal and vias to every pin with the macros as black boxes. ASAP7 has no device-level
  LVS deck, and the macros have no layout.
* Paths that touch a macro, and the macros' power, rest on typical-only views and are estimates.
* The two surviving mutants hold lane 3's clock gate open and keep the B0 read enable on between
  ops. Neither changes a port, as tb/README.rst explains.

Correction
----------

Like every layout since the lane band's mesh was made denser, the layout of this run left the
router spacing markers between the VDD and VSS straps of M8 and M9 over the lanes (68 on the
layout of release 1.2), which break the kit's rules M8.S.8 and M9.S.8. Sign-off does not judge those
two rules, so the 0 markers above are judged markers only. runs/supply-markers.rst gives the cause
and the fix of release 1.3.
