First synthesis of the whole block
==================================

The complete RTL of Entiat-TMU (eight lanes) was synthesized with ``make synth``: the SS Liberty of
the LVT and SLVT cells, ``constraints/func.sdc``, 4 threads, and the settings listed in Tools,
section Synthesis. A run takes about 20 s. The equivalence check then proved the netlist equal to
the RTL, and ``signoff run --early`` on it passed every item that it judges (lock, sdc, constrained,
exceptions). Figures that rest on the macros' timing are estimates, since the macros have a typical
view only.

Size by unit
------------

Flops are ``DFFHQNx1`` before the scan swap. Areas are Liberty areas in µm².

======================================  ======  =====  =======  ===========  ==========
Unit                                    Cells   Flops  Area     Plan cells   Plan flops
======================================  ======  =====  =======  ===========  ==========
Lanes (8)                               24,480  4,424  3,537.2  32,000       4,400
Tile write port                         4,657   1,430  704.4    3,000        900
Completion unit                         4,301   744    570.3    4,000        600
C read port                             1,669   531    248.4    1,500        600
Operand feeder                          866     288    130.3    1,000        300
Ring node and registers                 588     129    78.7     600          200
Sequencer                               363     86     49.4     1,000        200
C read capture at the macros            128     128    37.3
Top level, synchronizers, clock gates   452     6      43.7
Macros (6)                              6              4,273.2
Total                                   37,510  7,766  9,673.0  43,100       7,200
======================================  ======  =====  =======  ===========  ==========

The standard cells take 5,399.8 µm², of which 2,264.6 µm² are flops. With ``SDFHx1`` in their place
the flops grow by 566 µm². The SLVT share is 12.2% of the cells (``scripts/vt_mix.py``), against at
most 35%. The lanes stay below their budget, while the tile write port holds 1,430 flops against 900
planned, because its two-beat staging keeps 1,024 data bits.

Timing
------

By the synthesis estimate of the layout (wires, clock tree and port buffers), the clock of 1,176 ps
is missed by 5 ps. That latest path is a lane's accumulate loop, measured against the tighter aim
of the loop margin (see below), so its slack against the clock is about 445 ps. Synthesis trades
all spare time for area, so every unit ends close to zero by this estimate. These are the latest
paths of each kind:

=====================================================================  ========  =====
Path (estimate of the layout)                                          Arrival   Slack
=====================================================================  ========  =====
``u_complete/c_shift_s3[0]`` to ``u_complete/total_s4[95]``            1,121.6   0.8
``tw_valid`` to ``u_tile_write/ready_q`` (about 1,000 staging loads)   1,091.7   31.5
``u_core_reset_sync.released`` to ``op_ready``                         351.5     67.2
``g_lane[*].u_lane/first_l3`` to ``result[79]`` (loop, 670 ps aim)     668.1     2.9
=====================================================================  ========  =====

The timing report against the sign-off constraints, with ideal clocks, wires by fan-out and no
buffering, gives a worst slack of −253.6 ps and a total of −5,673.8 ps. Nearly all of it lies on two
nets that placement will buffer: the synchronized core reset ``u_core_reset_sync.released`` (74
loads), which gates ``op_ready``, ``tw_ready`` and ``ICOUNT``, and ``tw_valid``. The slowest
register paths by the same timing are:

========================================================================  =======
Path (timing report)                                                      Slack
========================================================================  =======
``u_complete.sum_s0[85]`` to ``u_complete.magnitude_s1[84]``              −57.8
``g_lane[0].u_lane.fraction_l1[3][1]`` to ``product_l2[1][21]``           −34.8
worst path into a lane's accumulator or result register                   +435.5
========================================================================  =======

Loop margin
-----------

The first build, at medium effort and with the sign-off constraints alone, gave the accumulate loop
a slow carry chain that arrived at 1,149 ps. Synthesis had built it just fast enough for its
estimate, and so left no time for the wires and buffers inside the loop, which the plan expects to
set the clock. The script now builds every path into a lane's
accumulator or result register with a 450 ps margin, and the whole design at high effort under a
late derate 5% over the sign-off one. Both are settings of synthesis alone, so the sign-off
constraints keep no exception inside core_clk.

================================  =================  =========================
Figure                            Medium, no margin  High, with margins
================================  =================  =========================
Cells                             38,758             37,510
Area (µm²)                        9,674.5            9,673.0
SLVT share                        4.0%               12.2%
Estimate of the layout            −18 ps             −5 ps (at the loop's aim)
Loop arrival (timing report)      1,149 ps           684 ps
Loop slack (timing report)        −26 ps             +435 ps
================================  =================  =========================

Open
----

* The lane computes its whole 11 × 11 product between ``fraction_l1`` and ``product_l2``, where the
  plan reduces the partial products at L1 and adds them at L2. At medium effort it was the latest
  path of the estimate, and at high effort it is still 35 ps short by the timing report.
* In the completion unit, the magnitude of the 86-bit sum (``sum_s0`` to ``magnitude_s1``) and the
  aligned add of C (``c_shift_s3`` to ``total_s4``) are the slowest register paths.
* The ready outputs are gated by the synchronized core reset, whose net reaches every reset in the
  core domain. Its buffer tree lies on the ``op_ready`` (530 ps) and ``tw_ready`` (590 ps) port
  paths, which only placement can judge.
* No figure here includes placement, the clock tree or parasitics.
