Port buffers, hold margin and the final flow
============================================

The first full sign-off failed the electrical check on 32 ports that met logic with no buffer
between, and passed hold at FF by 5.9 ps on scan paths into SI pins (see the first full sign-off).
Three changes followed, each checked with ``signoff run --only timing,layout,decks``:

* Placement puts a BUFx2 on every port after scan stitching (``buffer_ports``): 550 input and 544
  output buffers. Clock ports and scan_en, which is held by case analysis, are left out.
* Hold repair at global routing aims at 10 ps instead of 5 ps, so that hold keeps some picoseconds
  once the block is timed flat inside the core.
* The layout scripts keep to OpenROAD's commands. The GDS is streamed by KLayout from the final DEF
  (``flow/stream_gds.py``), and an ECO stage on the routed layout repairs what extraction still
  shows before the final views are written. Its shapes were compared with those of the first GDS,
  cell by cell and layer by layer, and did not differ.

================================  ==============  ==============  ==============
Figure (sign-off)                 First           Ports, hold 10  Final flow
================================  ==============  ==============  ==============
electrical                        fail (32)       pass            pass
setup slack, func, SS (ps)        +71.0           +76.1           +76.1
hold slack, func and shift, FF    +5.9            +8.2            +8.3
clock latency at SS (ps)          190.6           195.1           195.1
clock skew (ps)                   18.4            18.0            18.1
placed cells                      40,600          41,320          41,469
cell area (µm²)                   6,309.5         6,350.4         6,361.5
utilization                       58.1%           58.3%           58.3%
router markers, drc, lvs          0, 0, pass      0, 0, pass      0, 0, pass
================================  ==============  ==============  ==============

The ECO stage found no miss on the extracted layout, but hold repair still padded 226 endpoints that
met hold only narrowly, with 149 buffers, and the 184 nets that these touched were routed again. The
worst setup path is unchanged: the aligned add of C in the completion unit
(``u_complete.c_shift_s3[0]`` to ``u_complete.total_s4[93]``, data arrival 1,245.5 ps against
1,321.5 ps required). On sign-off's parasitics the accumulate loop keeps 337.7 to 354.1 ps in every
lane (``make loop-report``).

Power and drop are still unmeasured by sign-off, since the testbench does not build. The flow's
estimate on the final layout (40 mW of logic spread by cell area, the macros' locked figures, bumps
at 50 µm under 16 µm pads) reads 11.3 mV on VDD (1.61% of 0.70 V) and 12.0 mV on VSS (1.71%). A
vectorless power analysis at TT (activity 0.1 at the inputs) gives 110 mW in all, and with that
power the same grid drops 4.18% on VDD and 3.38% on VSS, worst over the lanes. Taking out the
resistance of M8 and M9, of M5 to M7, or of the M1 and M2 rails each lowers the VDD drop to 2.6%,
2.3% and 2.2%, so the drop comes from every level of the grid. The limit of 3% is reached at about
77 mW in all, so the drop check must be read once the workload runs.

``make signoff`` then ran on this flow from the synthesized netlist to the hand-off views. Sign-off
passed 21 checks, drc and lvs among them, and failed only those that need the testbench (bench,
coverage, mutants, gatesim, power, ir, the retire interval goal) and record, which has no row yet.
The project's own checks all passed: loop report, clock report (core_clk 194.9 ps at SS with
17.3 ps of skew, ring_clk 108.7 ps), SLVT share 2.0%, 41,469 placed cells against the planned
51,000, the floorplan check of the routed layout (33 of 33), the scan shift simulation of all 17
chains and the four-state simulation. The final DEF came out bit for bit the same when the flow was
run again from placement.
