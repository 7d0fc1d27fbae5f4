Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 06d4db3 with an empty build folder: synthesis, the
layout stages to GDS, the hand-off views, ``signoff run`` with every group, and the project's own
scripts. Synthesis to GDS took about 4 minutes and the sign-off command 23 minutes on 4 threads. It
was the first run in which the testbench built, so power, drop, gate-level simulation and the
retire goal ran for the first time. The verdict was ``SIGNOFF FAIL`` with 25 checks passed and
three failed.

::

   FAIL  ir           0 of 2 items passed, 990 s
           fail drop/VDD: 4.6976 % (at most 3), 32.9 mV at u_c1.u_macro (26.895, 18.048)
           fail drop/VSS: 4.255 % (at most 3), 29.8 mV at u_c0.u_macro (50.255, 17.664)
   FAIL  gatesim      0 of 20 items passed, 1355 s
           fail synth/test=workload: fails from ones: %Error: fakeregfile_128x64.sv:29: Assertion
           failed in tmu_tb.dut.u_u_c1.u_macro: fakeregfile_128x64: read and write of address 127
           at one edge
   ERROR record       0 of 1 items passed, 0 s

Drop
----

The workload drew 55.6 mW, of which 35.2 mW in the macros (their Liberty power and the
specification's estimates on top). The drop read 15 to 20 mV over most of the block and 27 to 33 mV
along the south edge, where the C macros and the completion unit lie farthest from the nearest row
of VDD bumps. Two faults of the model of the feed were found. Each bump was given to the check as
one point on one M9 strap, while its 16 µm pad lands on every strap under it, and the M8 and M9
straps, which carry no signals, stood at a 12 µm pitch. The feed points now lie 4 µm apart along
each strap under a pad, and the M8 and M9 pitch is 8 µm, halved over the lanes as before.

==========================  ==========  ==========
Drop at the workload        Before      After
==========================  ==========  ==========
worst of VDD and VSS        4.70%       2.53%
worst, mV                   32.9        17.7
power, mW                   55.6        55.6
==========================  ==========  ==========

The figure after the change comes from ``signoff run --only power,ir`` on the rebuilt layout of
commit 775d941. Figures that rest on the macros' power are estimates, since their views are
typical only.

Gate-level simulation
---------------------

Every run failed from the all-ones start. Before the reset had acted, the C macro's read and write
enables and addresses came up as ones, and the register-file model raised an error for a read and
a write of one address at one edge. The rule belongs to the design, not to the model: the model now
returns an unknown word in that case, as the macro would, and an assertion on the C macro pins in
the top checks the rule once the reset has acted. The bench passed on the RTL with the change
(``signoff run --only design,bench``).

Passed
------

Every layout, deck and timing check passed, with setup +76.1 ps at SS, hold +8.3 ps at FF, 0
router markers, 0 DRC markers and LVS clean, and so did bench, coverage (100% of lines and
branches), mutants, equiv, rtl, crossings and the retire goal (512 cycles). The project's own
scripts passed: loop report (337.7 to 354.1 ps in the eight lanes), clock report, Vt mix (2.0% SLVT),
cell count (41,469 placed), floorplan check on the final DEF, scan shift simulation of all 17
chains and the four-state reset simulation.

Correction
----------

Like every layout since the lane band's mesh was made denser, the layout of this run left the
router spacing markers between the VDD and VSS straps of M8 and M9 over the lanes (68 on the
layout of release 1.2), which break the kit's rules M8.S.8 and M9.S.8. Sign-off does not judge those
two rules, so the 0 markers above are judged markers only. runs/supply-markers.rst gives the cause
and the fix of release 1.3.
