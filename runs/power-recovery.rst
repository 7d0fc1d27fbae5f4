Power recovery for release 1.1
==============================

Release 1.0 signed off at 55.7 mW at the workload, of which 35.2 mW is the macros' estimate (their
typical-only Liberty plus the specification's per-macro figures) and 20.54 mW the logic. Release 1.1
takes logic power out at the same function, clock, outline and workload, to the goal
``logic_power_mw = power_mw - macro_power_mw`` of at most 19.0 mW, while setup at SS keeps +35 ps or
more, hold at FF +6 ps or more, and every lane's loop +100 ps or more with no exception. Every figure
below is from sign-off's power check (``signoff run signoff/tmu.toml --only power,slack`` or
``power,ir`` with its own ``--out``) on the run's own layout, unless it says otherwise.
``make power-breakdown`` splits a run's power by unit and by kind (scripts/power_breakdown.tcl and
.py; each cell's figure is sign-off's, the script adds the clock-pin share of each register and the
units that a repeater reaches).

Where the power was (run power-1.0)
-----------------------------------

The 1.0 layout was rebuilt from commit f2f8399 at 4 threads: its synthesized netlist (sha256
94ed08c9...) and routed DEF (6dfd5299...) are byte for byte those of release-1.0, and sign-off's power
check gave 55.70 mW, 20.54 mW of it logic (the same as release-1.0).

=================  ======  ========  =========  =======  ========
Kind               cells   internal  switching  leakage  total mW
=================  ======  ========  =========  =======  ========
flop clock pins    7,766   5.783     0          0        5.783
flop data                  2.352     1.242      0.023    3.617
clock gates        13      0.035     0.051      0.001    0.087
clock tree         310     1.274     1.990      0.011    3.275
hold buffers       2,238   0.215     0.066      0.002    0.283
port buffers       1,094   0.069     0.183      0.001    0.252
repair broadcast   186     0.014     0.066      0.000    0.080
repair other       1,049   0.116     0.719      0.002    0.837
logic repeaters    6,945   0.143     0.997      0.003    1.143
logic              22,050  2.648     2.512      0.022    5.182
=================  ======  ========  =========  =======  ========

Kinds: the registers' clock-pin internal power (every other pin of the register quiet) and the rest
of the registers' power; the 13 clock-gate cells; the tree's buffers and the macros' clock buffers,
whose switching power holds the clock pins' load; buffers that hold repair, port buffering and
other repair added, the last split by whether the output reaches two lanes or more (broadcast);
buffers and inverters of synthesis (most restore the polarity of the scan flops' QN output); every
other cell. Leakage is 0.06 mW of the logic's 20.54 at TT; the 0.8 mW of leakage in sign-off's total
is the macros'.

By unit (mW): the eight lanes 11.46 (1.40 to 1.48 each: logic 0.53 to 0.56, flop clock pins 0.44,
flop data 0.34 to 0.38), cells that the layout added 4.80 (clock tree 3.17, repair 0.84, hold 0.28,
ports 0.25), tile write 1.59 (flop clock pins 1.09), completion unit 1.28, feeder 0.72, C read 0.29,
the rest 0.39.

What the breakdown says:

* The registers' clock pins are the largest part, 5.78 mW: the lanes' gates are open 83% of the
  workload (0.80 µW a register against 0.96 µW ungated), the tile write's 79%. Only a clock gate or
  fewer registers cut that, and this job adds no clock gate (see the case for one at the end).
* The tree, 3.28 mW, has 310 buffers, SLVT, seven levels, mostly BUFx12f leaves over 30 to 50 sinks,
  and reaches the registers at about 40 ps of slew at SS, where sign-off allows 60 ps at TT.
* Hold buffers are 2,238 cells, as LVT and SLVT paths are fast at FF.
* Synthesis builds each loop with a 450 ps margin, and the loops end at +325 to +370 ps against the
  block's worst +75 ps; the lanes' logic is 4.3 mW of the 5.18.

Measures, in the order tried
----------------------------

Each line names what the measure attacks and the saving expected before its run (runs.csv names
the runs in full, such as m2-rvt). "Outline" is the
die of the run: runs m1, m4 to m6 and m9 to m11 were made while the floorplan still sized the core
from the netlist's area, so their die differs a little from the frozen 113.40 × 169.02 µm and would
fail the die area goal. They compare measures, not outlines. The floorplan now takes the frozen core
(``core_size`` in flow/settings.tcl), and the final run, power-1.1, rebuilt the chosen measures on
it.

* m1, loop margin 450 → 250 ps in synthesis. Attacks the lanes' logic (4.3 mW); expected 0.5 to
  0.9 mW if the adders shrink. Synthesis area fell only 0.5% (9,631 → 9,585 µm²): the loops are not
  what makes the lanes large. Not kept.
* m2, RVT cells beside LVT and SLVT, in synthesis and repair (with m1's margin, no setup margin in
  repair). Attacks the registers (clock-pin energy and clock-pin capacitance 3% lower in RVT's
  Liberty) and leakage; expected about 0.3 mW. It saved 1.28 mW against m1 (1.35 against 1.0), four
  times that: synthesis put 78%
  of the cells and 7,334 of the 7,766 registers in RVT, hold buffers fell from 2,238 to 1,153 since
  RVT paths are slower at FF, and logic, registers and the tree each lost 0.2 to 0.4 mW. But setup
  at SS was +36.3 ps, at the edge of the +35 ps that must stay. Kept, with a setup margin in repair.
* m3, on the 1.0 netlist: tree buffers LVT instead of SLVT, BUFx6f added to the list, and a slew aim
  of 60 ps at the register pins (SS). Attacks the tree's internal power (1.27 mW); expected 0.1 to
  0.3 mW. It saved 0.50 mW: five levels and 281 buffers, internal power 1.27 → 0.78 mW.
* m4, m2 and m3 together, synthesis margin back at 450 ps, setup margin 40 ps in every repair.
  Expected about 1.8 mW. It saved only 0.81: the tree came out with 388 buffers in six levels
  (leaves of 20 to 25 sinks on BUFx6f and BUFx8), and the setup margin sized up paths (combinational
  power 7.66 against m2's 7.19 mW).
* m5, m4 with the layout tool's power test: placement and repair price the power of the workload's
  port dump, at 1% of power worth 1% of area, which also lines registers up for their clock.
  Attacks repair buffers and placement wire; expected 0.2 to 0.5 mW. It saved 0.39 mW against m4.
* m6, m4 with the tree kept SLVT as in 1.0 but with the 60 ps slew aim. Built to part the tree's
  two changes, since m4's tree grew. It saved 1.32 mW against 1.0 (0.51 against m4): 232 buffers,
  clock power 2.70 mW. m7, RVT with an LVT tree and no slew aim, was judged by the layout tool's own
  estimate only (15.9 mW against m6's 15.6; the estimate runs the macros' outputs at random and reads
  about 3.5 mW under sign-off) and was not run at sign-off. The slew aim is what pays, not the Vt of
  the tree. Kept then: SLVT tree, 60 ps aim; dropped at m12 for the tree's skew.
* m8, power recovery on the routed layout (``repair_timing -recover_power``), attacking the sizes of
  the logic off the late paths; expected 0.2 to 0.4 mW. With the 40 ps margin it changed nothing; with
  none it changed 228 cells and took the worst setup slack from +64 to +0.4 ps at 0.0% of area. It
  spends the worst paths' slack, not the rest, so it was dropped without a sign-off run.
* m9, m6 with the power test and the setup margin at 30 ps. 18.92 mW, setup +59.2 ps.
* m10, m9 with synthesis priced on power: the workload's dump read by synthesis, 1% of power worth
  1% of area, clock gating off. Attacks logic and repeaters (6.3 mW); expected 0.3 to 0.6 mW. It saved
  0.47 mW against m9 (combinational 7.38 → 6.86 mW), at 1.4% more cell area (9,763 µm²) and a netlist
  that synthesis estimates 46 ps short of the clock, which repair closed (setup +86.2 ps). Its
  placed netlist is proved equal to the RTL. Kept.
* m11, m10 with the setup margin at 15 ps: 18.43 mW, setup +65.7 ps, 0.02 mW under m10. Not kept:
  the margin buys slack at SS for next to no power.
* m12, m10 on the frozen outline (commit 477261d): 18.32 mW, setup SS +60.2 ps, hold FF +10.9 ps,
  drop 2.50%. But its routed tree spread core_clk's registers over 26.2 ps at SS, past the 25 ps
  that the tree is built to and that ``make clock-report`` holds it to. The 60 ps slew aim leaves
  weak, long leaf nets, whose routing moves their arrivals; the tree builder had warned that routing
  might add 20.9 ps to its 7.7 ps. Not released.
* m13, m12 with a 50 ps aim: the routed spread was 29.7 ps. No power run.
* m14, m12 with the tree bound at 18 ps: spread 17.2 ps, but 395 tree buffers in place of 226,
  18.92 mW. Not kept.
* m15, m10's synthesis priced at 2 in place of 1 and the power test's price at 2, without the aim:
  the layout tool's estimate read 0.2 mW under power-1.1, but synthesis grew to 39,729 cells and the
  lane 0 fence to 71.4% of its own cells, over the floorplan check's bound. No sign-off run.
* power-1.1, m12 without the slew aim, the release's flow (commit 9ed455b): **18.78 mW**, setup SS
  +56.5 ps, hold FF +11.7 ps, routed register spread 21.5 ps at SS.

====  ===================================================  ===============  =======  ======  ========  =======
Run   Change                                               Outline (µm)     Logic    Saved   Setup SS  Hold FF
====  ===================================================  ===============  =======  ======  ========  =======
1.0   release 1.0 layout (power-1.0)                       113.40 × 169.02  20.54    —       +75.3     +7.7
m1    loop margin 250 ps                                   113.18 × 168.48  20.47    0.07    +85.8     +9.2
m2    m1 with RVT                                          113.40 × 169.02  19.19    1.35    +36.3     +7.4
m3    1.0 with LVT tree, 60 ps aim                         113.40 × 169.02  20.04    0.50    +72.3     +8.3
m4    RVT, LVT tree, aim, margin 40                        113.83 × 169.56  19.73    0.81    +78.0     +9.3
m5    m4 with the power test                               113.83 × 169.56  19.34    1.20    +62.0     +7.7
m6    RVT, SLVT tree, aim, margin 40                       113.83 × 169.56  19.22    1.32    +70.5     +9.1
m9    m6 with the power test, margin 30                    113.83 × 169.56  18.92    1.62    +59.2     +10.2
m10   m9 with synthesis priced on power                    114.05 × 170.10  18.45    2.09    +86.2     +10.3
m11   m10 with margin 15                                   114.05 × 170.10  18.43    2.11    +65.7     +10.2
m12   m10 on the frozen outline (tree skew 26.2 ps)        113.40 × 169.02  18.32    2.22    +60.2     +10.9
m14   m12 with the tree bound at 18 ps                     113.40 × 169.02  18.92    1.62    +68.1     +11.2
1.1   m12 without the slew aim (power-1.1)                 113.40 × 169.02  18.78    1.76    +56.5     +11.7
====  ===================================================  ===============  =======  ======  ========  =======

Logic power and savings in mW against 1.0, slacks in ps; 1.0's slacks are release-1.0's. The steps
are not independent, so a measure's own share is the difference between the two runs that part it:
the loop margin 0.07 (1.0 − m1), RVT 1.28 (m1 − m2), the tree 0.50 on the 1.0 netlist (1.0 − m3) and,
with RVT registers, 0.51 more for the SLVT list under the 60 ps aim than for the LVT list (m4 − m6),
the power test 0.39 (m4 − m5), the power test with the setup margin at 30 in place of 40 ps 0.30
(m6 − m9), synthesis priced on power 0.47 (m9 − m10), the frozen outline 0.13 (m10 − m12, the
same netlist on 1.4% less core), and dropping the slew aim cost 0.46 (power-1.1 − m12), all of it in
the tree (clock power 2.65 → 3.09 mW).

Release 1.1 against 1.0 (run power-1.1)
---------------------------------------

The release's layout is byte for byte power-1.1's (routed DEF 7f5ad606...).

=================  ===============  ===============  ========
Kind               1.0 (mW)         1.1 (mW)         change
=================  ===============  ===============  ========
flop clock pins    5.783            5.557            −0.226
flop data          3.617            3.298            −0.319
clock gates        0.087            0.084            −0.004
clock tree         3.275 (310)      3.010 (313)      −0.265
hold buffers       0.283 (2,238)    0.106 (1,159)    −0.176
port buffers       0.252            0.233            −0.020
repair broadcast   0.080 (186)      0.069 (223)      −0.012
repair other       0.837 (1,049)    0.577 (1,503)    −0.260
logic repeaters    1.143 (6,945)    1.253 (7,623)    +0.109
logic              5.182            4.595            −0.587
total              20.54            18.78            −1.76
=================  ===============  ===============  ========

Cells in brackets. By unit (mW, 1.0 → 1.1): lanes 11.46 → 10.71, cells added by layout 4.80 → 4.07,
tile write 1.59 → 1.46, completion unit 1.28 → 1.22, feeder 0.72 → 0.67, C read 0.29 → 0.27, the
rest 0.39 → 0.38. Macros (estimate, not counted toward the goal): 35.16 → 35.15 mW.

The repeaters of synthesis grew by 678 cells and 0.11 mW: priced on power, synthesis buffers wide
fan-outs rather than sizing up their drivers. The tree is the 1.0 kind again (313 cells, six levels)
and gave back most of what the slew aim had taken out (m12's tree: 2.54 mW in 226 cells).

A case for a clock gate, not built
----------------------------------

The tile write unit's 1,430 registers draw 1.05 mW at their clock pins in release 1.1, 0.73 µW each
against 0.93 µW ungated: its gate is open whenever the unit is busy, 79% of the workload. 1,024 of
them are the two 512-bit staging entries, which load once per accepted beat, and the unit's data
power is only 0.18 mW. One gate per entry, opened by the accept of that entry, would remove most of
those entries' clock-pin power, about 0.75 mW (1,024 × 0.73 µW), and part of the tree's switching
power under them. This job adds no clock gate, because the bench counts the interface's 13 gates, so
it is left as a proposal for a later release with its own interface change.

What was not done
-----------------

* The polarity inverters after the scan flops' QN (most of the 7,605 repeaters of synthesis) would
  go if registers could hold their complement; the equivalence check and sign-off's register
  comparison rely on registers that keep the RTL's value, so this was not tried.
* m7 and m8 have no sign-off run: m7 was judged by the layout tool's estimate and m8 changed nothing
  at the margin that must stay.
* The measures were built at 3 threads, the release at 4; the m10 flow gave the same routed DEF at
  both, so the thread count did not move these figures.
