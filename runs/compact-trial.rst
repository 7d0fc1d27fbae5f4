Compact trial
=============

The trial placed the netlist of release 2.0, with no RTL change, in the compact outline (die
107.46 × 160.11 µm) through global route, judged each run at placement and global route, and put
the fix for what it showed into the next run. Every run used the flow's pinned 4 threads, the
synthesis of rtl/ at 1.0 ns, and ``make grt drop floorplan-check`` with ``make place-report``.
Timing at global route is at SS with the global routes' parasitics, the tree propagated, 5% OCV and
the SDC's uncertainty. The skew figures are those of scripts/clock_report.tcl (registers only,
middle of the early and late arrival) on the same database.

Run compact-content placed the same netlist in release 2.0's own floorplan, to measure what 2.0's
areas hold (the table in the plan's section The compact outline). Its port band held 953 µm² in
2,002 µm² (47.6%), against the 22% that the derivative's plan had assumed, so the port band only
narrowed by 1 µm. The corner above the B pair held 15 µm² in 1,227 µm².

The runs
--------

compact-shakedown
   The first arrangement, before its review: the dense M8 and M9 band over the lanes ended at the
   A pair's bottom, as in 2.0, the ring node was free, and the tree was timing-driven. Placed
   65.70% with spares, global route without overflow. Setup +42.8 ps and FF hold +10.1 ps at global
   route, register skew 25.5 ps at SS against the tree's 25 ps bound.

compact-trial-1
   The review's fixes (doc/design_review.rst, CR1 to CR7): one 1.0 µm mesh at a 4 µm pitch over
   the whole core, the west pins held above the bottom margin, and a fence that put the ring node
   in the north-east corner under its pins. Setup at global route rose to +58.2 ps, but the skew
   rose to 45.8 ps, from u_tile_write.entry_data[872] (160.9 ps) to u_ring_regs.status[0]
   (206.8 ps). The ring registers, on core_clk and not fenced, had followed the ring node into the
   corner (their centroid at 95.5, 150.7 µm), the point of the core farthest from the core_clk pin
   at mid-height on the west edge.

compact-trial-2
   The ring node's fence removed, so the node and its registers sit in the B front again, as in
   2.0. Skew 35.4 ps at SS, from g_lane[0].u_lane.fraction_l1[2][4] (161.5 ps) to
   u_complete.c_placed_s4[10] (196.9 ps). The tree builder reported 32.7 ps of its own and took it
   as within -max_skew: it spends skew on data paths beyond the bound.

compact-trial-3
   The same placement with the tree built without looking at the data paths (``-no_timing``,
   tools/tools.mk). Skew 22.5 ps at SS and 23.8 ps at FF, setup +44.3 ps at global route.

These clustering settings were tried on trial-2's placement, from the same cause (local skew at
the lanes' leaf buffers once the tree is built for skew alone), and none was kept:

==========================================  ===========  ===============  ===================
Tree                                        skew, SS     setup after the  worst lane loop
                                                         tree's repair    after the tree
==========================================  ===========  ===============  ===================
timing-driven (trial-2)                     35.5 ps      +48.7 ps         +104.8 ps
-no_timing (trial-3, kept)                  22.3 ps      +49.9 ps         +76.8 ps
-no_timing, clusters of 32 sinks            28.9 ps      +52.1 ps         +118.3 ps
-no_timing, clusters of at most 12 µm       33.0 ps      +53.6 ps         +105.8 ps
-no_timing, 24 sinks and 10 µm              28.6 ps      +48.8 ps         +51.0 ps
==========================================  ===========  ===============  ===================

Only the plain -no_timing tree meets the 25 ps bound. It costs the loops margin, because the
accumulator bits of a lane then land on leaf buffers that arrive up to 30 ps apart (lane 7:
acc[2] clocked at 188.5 ps, acc[78] at 158.8 ps), so the loops are watched through routing.

Trial-3 against release 2.0
---------------------------

=============================================  ==================  ==================
Figure                                         release-2.0         compact-trial-3
=============================================  ==================  ==================
die                                            19,166.9 µm²        17,205.4 µm²
lane fences                                    5,719 µm²           5,754.0 µm²
each lane fence, own cells                     69.8 to 70.7%       69.3 to 69.8%
                                                                   (71.1% with adopted
                                                                   buffers, lane 7)
completion fence, own cells                    70.3% of 1,004.6    65.2% of 1,082.6
placement, with spares                         58.64%, 59.04%      65.35%, 65.77%
at global route                                59.86%              66.65%
overflow after global route                    0 (grade-trial)     0
worst gcell                                    117% (grade-trial)  114%, (67.3, 66.1)
                                                                   to (69.5, 68.4) µm
die above 100% of what routing can fill        0.7% (grade-trial)  1.2%
layer use M2 to M7                             9.9, 19.1, 20.1,    11.7, 21.4, 24.0,
                                               13.7, 15.5, 14.7%   15.1, 18.2, 16.2%
                                               (grade-trial)
placed setup, SS, worst                        +68.2 ps            +21.7 ps (scan_in
                                                                   port paths)
setup at global route, SS                      not recorded        +44.3 ps, TNS 0
hold at global route, FF                       not recorded        +10.6 ps
lane loops at placement                        not recorded        +98.0 to +163.3 ps
lane loops at global route                     not recorded        +58.2 to +116.8 ps
register skew, SS                              24.9 ps (sign-off)  22.5 ps
insertion delay, mean of registers, SS         179.6 ps            181.2 ps
drop estimate of flow/ir_drop.tcl, VDD, VSS    0.88%, 0.87%        0.56%, 0.44%
spare clusters, worst register distance        54, 20.87 µm        50, 18.95 µm
placed cells at global route                   44,899 (routed)     44,862
=============================================  ==================  ==================

The release-2.0 figures marked grade-trial come from 2.0's own trial (runs/grade-closure.rst). The
drop estimate of release 2.0 is flow/ir_drop.tcl on a placement of commit 395a887 made for this
trial; sign-off measured 2.28% and 1.38% on 2.0's routed layout, and the estimate is only a
comparison between the two grids.

Worst endpoints at global route, SS, by group (trial-3):

=====================  ==========  ============================================================
Group                  Slack (ps)  Path
=====================  ==========  ============================================================
lane 7                 +44.3       fraction_l1[0][5] to product_l2[0][21], the multiply
lane 0                 +44.6       fraction_l1[0][6] to product_l2[0][21]
lane 1                 +48.2       fraction_l1[2][2] to product_l2[1][20]
tile write             +48.9       tw_valid to entry_data[680]
lane 5                 +49.2       first_l3 to acc[83], the loop's clear select
completion             +49.9       total_s5[110] to exponent_s6[7]
ports                  +61.9       core reset synchronizer to tw_ready
sequencer              +67.2       tw_valid to tw_op_wait[6]
C read                 +146.6      cr_ready to word[2]
=====================  ==========  ============================================================

Placed timing is worst on the scan ports in the functional mode, which the SDC holds to half a
period (500 ps): scan_in[14] reached the first flop of chain 14 in lane 3, about 150 µm from the
scan pins at the south end of the west edge, at −65.2 ps in trial-1 and +21.7 ps in trial-2. The
chains are stitched by location over the whole core, as in 2.0, so the chains of the north half
start and end far from their pins. The tree's repair closed these paths in every run, and no
functional path placed under +69.9 ps.

The tightest gcells lie in the B front where the two read windows meet, as in 2.0, and no gcell in
the lane fences was over capacity. The lanes hold 70% of their own cells with the flow's buffers
adopted into them, as in 2.0, so the outline and the floorplan check's bounds are fixed from this
trial: placement with the spares at most 67% (trial 65.77%), and the routed layout at most 69%
(trial 66.65% at global route), which leaves about 200 µm² for closure at placement and 390 µm²
after the tree.

First routing and sign-off
--------------------------

Trial-3's layout went on through detailed routing, the ECO stage and the finish stage with 0 router
markers, at +51.6 ps of setup at SS and +13.1 ps of hold at FF, and every check of the project
passed on it: loops +66.5 to +119.3 ps, register skew 20.9 ps at SS, the floorplan check at 34 of
34, the spare map at 18.95 µm and SLVT at 1.5%. Sign-off's layout and timing groups on it (run
compact-dev-1, ``--only`` without the function checks) passed but for one item::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: tw_buf[1], tw_buf[2], tw_valid
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=17205 setup_slack_ns=0.051646 hold_slack_ns=0.012704 logic_power_mw=21.621

The timing-driven global placement had hung a buffer and remapped logic on the nets of tw_valid and
tw_buf[2:1], the tightest inputs, before buffer_ports ran, and buffer_ports then left those ports
alone. In release 2.0 the same paths had more slack and the placer left them. The placement stage
now holds every port's net, clocks aside, through global placement, and holds the net between each
port and its buffer for the rest of the flow. Its logic power was 21.62 mW at the workload against
the goal of 23.0 mW, and its drop 1.32% on the worse rail against 2.28% in release 2.0, from the
4 µm mesh.

What was not run: detailed routing and sign-off of the trial's layouts, and the drop in sign-off;
those follow on the release layout. Runs compact-shakedown and compact-trial-1 and -2 were not
kept beyond the figures above.
