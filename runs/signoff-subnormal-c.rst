Sign-off with a subnormal C kept
================================

The completion unit read a subnormal C as zero, as the first plan had it. The requirements read only
FP16 subnormals as zero and flush only results, and a subnormal C can decide a rounding tie
(DR12). A real op with the products 1 and 2^-24 has the lane sum 1 + 2^-24, halfway between two
FP32 values. With C = 0x00000001 the block gave 0x3F800000, where the exact total rounds to
0x3F800001. The completion unit now keeps the fraction of a subnormal C beside a nonzero sum, where
it reaches only the sticky bit, and still flushes it alone on a zero sum. The model, the bench
reference and the vectors follow the same rule. Before the fix, the new vectors failed 43 elements
on an RTL copy with the old rule (11 of them in the older rounding and range vectors, whose expected
words changed).

The same commit adds the ring_events run of the bench (DR13), which needs no RTL change.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit f84dfda with an empty build
folder. Synthesis to the hand-off views took about 4 minutes, and the sign-off command 25 minutes on
4 threads. The verdict was ``SIGNOFF PASS tmu: 27 passed``, and every script of the project passed.
The lock check, which the clone cannot run, passed in the working tree.

::

   PASS  bench        15 of 15 items passed, 943 s
   PASS  rtl          7 of 7 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  gatesim      22 of 22 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1570 s
   SIGNOFF PASS tmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ====================  ====================
Figure                          signoff-pass          signoff-subnormal-c
==============================  ====================  ====================
setup, func, SS                 +70.0 ps              +75.3 ps
hold, FF                        +8.3 ps               +7.7 ps
setup, shift, SS                +694.7 ps             +698.1 ps
synthesized cells               37,062                37,044
placed cells                    41,441                41,880
SLVT share                      1.9%                  2.7%
utilization, placed and routed  57.0%, 58.4%          57.0%, 58.5%
power at the workload           55.6 mW               55.7 mW
static drop, VDD and VSS        2.53%, 1.97%          2.52%, 1.97%
wire                            290,612 µm            288,573 µm
accumulate loop, worst lane     +338.1 ps             +325.3 ps
mutants caught                  29 of 30, 19 of 20    29 of 30, 19 of 20
==============================  ====================  ====================

Hold at TT and SS is +14.5 and +26.3 ps, and setup at TT and FF +258.5 and +307.7 ps. core_clk
reaches its 7,707 registers 192.9 ps after the pin at SS with 17.9 ps of skew, and ring_clk its 59
registers in 109.6 ps with 2.6 ps. Coverage is 100% of 496 lines and 212 branches, and the retire
interval 512 cycles.

Accumulate loop of each lane at SS with 5% OCV and the sign-off parasitics (``make loop-report``),
and at placement with ideal clocks (``make place-report``, WNS 0, worst slack +44.9 ps):

==========  =====  =====  =====  =====  =====  =====  =====  =====
Lane        0      1      2      3      4      5      6      7
==========  =====  =====  =====  =====  =====  =====  =====  =====
sign-off    325.3  356.0  356.1  369.8  367.2  351.9  358.2  336.9
placement   326.4  344.9  348.5  368.6  369.2  345.6  358.6  318.4
==========  =====  =====  =====  =====  =====  =====  =====  =====

What the run leaves out
-----------------------

* DRC ran on 41 of the die's 204 windows, as the command samples them. Four more draws on the same
  GDS (``signoff run --only drc --seed 2`` to ``--seed 5``) passed too, each on 41 windows. Which
  windows the draws covered together was not worked out, so some windows may not have been checked.
* The rtl check proved all but 293 of 24,733 compare points, in the completion unit's
  normalization, which rest on 20,000 random cycles.
* LVS traces metal and vias to every pin with the macros as black boxes, since ASAP7 has no
  device-level deck and the macros have no layout.
* Paths that touch a macro, and the macros' power, rest on typical-only views and are estimates.
* The same two mutants as before survive. They hold lane 3's clock gate open and keep the B0 read
  enable on between ops, and neither changes a port (tb/README.rst).
