First full sign-off
===================

The first routed and filled layout (clock tree with the macros on the clock gates' nets, M5 strips
at the macro pins, hold margin 5 ps at global routing) went through ``signoff run`` with every group,
on 4 threads. The run took 18 minutes. It ended in ``SIGNOFF FAIL``, with 19 checks passed.

Layout and timing
-----------------

Every layout, deck and timing check passed but one:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
placement, grid, routing               pass, 0 router markers, 288,922 µm of wire
drc                                    pass, 0 markers (41 of 204 windows)
lvs                                    pass (macros are black boxes)
equiv, rtl                             pass
slack (36 items)                       pass
setup slack, func, SS                  +71.0 ps
hold slack, func and shift, FF         +5.9 ps
clocks                                 pass, 190.6 ps latency at SS, 18.4 ps skew
sdc, constrained, exceptions           pass
electrical                             fail, port_buffers
=====================================  ==========================================

The flow's own timing of the same layout read +62.6 ps of setup and +5.3 ps of hold, within 9 ps
of sign-off.

::

   FAIL  electrical   12 of 13 items passed, 509 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between: core_rst_n,
           cr_ready, cr_req_bank, cr_req_ready, cr_req_row[0] and 27 more

The placement put no buffer on the ports, so an input such as core_rst_n went straight into its
synchronizer flop and cr_req_ready came straight from a gate. Placement now runs ``buffer_ports``
with BUFx2 after scan stitching (550 input and 544 output buffers). The hold found at FF sat on
scan paths into SI pins, 0.6 ps over the 5 ps that repair had aimed at. This block will be timed
flat inside a larger design, where hold tends to read a few picoseconds worse, so hold repair at
global routing now aims at 10 ps.

Not the layout's
----------------

* The testbench does not build (``tb/tmu_tb.sv:203:5: Reference to 'result_t' before
  declaration``), so bench, coverage, mutants, gatesim, power, ir and the retire interval goal
  could not run. No power or sign-off drop figure exists yet. The flow's own estimate on the final
  layout, with 40 mW of logic and the macros' locked figures, is in ``final/drop``.
* structure fails on 25 unread inputs, op_data[7] to op_data[31]. These are the reserved bits of the
  op word, which the RTL ignores. They need an entry under ``[[allow]]`` with the reason.
* record has no row yet in runs/signoff.csv.

Figures: 40,600 placed cells (37,043 of logic), 6,309.5 µm² of cells, 58.1% utilization, 7,766
registers.
