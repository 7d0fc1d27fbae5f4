Entiat-TMU design review
========================

The plan was reviewed against the requirements before design work began, and again after the first
full pass, which added DR12 and DR13. The table gives each fault that a review showed with a
concrete case, and the fix made in the plan. DR14 to DR19 are the ways in which STATUS.dropped, added
in metal for release 1.3, can go wrong. Their fixes and status are those of release 1.3. The 1.0 GHz
speed grade of release 2.0 has its own rows, SG1 to SG16, in the section that follows, and SG16
replaces the fix of DR19 for the new base layers. The compact outline of release 3.0 has CO1 to CO3
and CR1 to CR7 in the last section.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR1
     - A C read of C0 row 1 waits while cr_ready is low, and a tile write to that row accepted a
       cycle later is written first, so the read returns the new row. A tile write and an op
       accepted in the same cycle had no order, and a read and a write of one address in the same
       cycle were undefined in the 1R1W macro.
     - high
     - Tile writes and C reads of one C bank keep their acceptance order. Transfers accepted in the
       same cycle are ordered tile write, C read, op. The macro never sees a read and a write of
       one address in the same cycle.
     - bench run test=ordering
     - closed: test=ordering passes, including read-then-write and write-then-read of one C row under held cr_ready
   * - DR2
     - A real op on pairs 1+1i × 1+1i gives an exact zero sum. C = 0x0D800000 (2^-100) lies below
       the window, becomes a sticky bit and gives 0x00000000, and C = 0x1F800001 gives 0x1F800000.
     - high
     - A zero lane sum with no special bit set returns C, with a subnormal C flushed to a zero of
       its sign.
     - test=vectors and the model vectors
     - closed: test=vectors passes every model vector, with both C values
   * - DR3
     - With CTRL = 0x2 (enable clear, gating on), a core reset alone never opens the gate of the
       ring registers, so CTRL stays 0x2 and queued ops never issue. At power-up the gate enables
       are unknown.
     - high
     - Every gate enable is ORed with the synchronized reset of its domain. CTRL sits on the
       free-running clock.
     - test=core_reset, the four-state reset simulation, and gate-level runs from random starts
     - closed: test=core_reset and make xsim pass; gate-level runs in sign-off
   * - DR4
     - A ring reset alone comes after a node has forwarded the first two bytes of a write. The node
       then reads the address byte as a hop count, the write lands on the wrong register, and
       packet framing stays lost.
     - high
     - ring_in_start and ring_out_start mark the first byte of a packet. After a reset the node
       drops bytes until a start, and a start inside a packet drops the partial packet with no
       access.
     - test=ring_reset
     - closed: test=ring_reset passes
   * - DR5
     - A ring write is crossing when a short core reset ends. The core performs the write after
       the reset, but the separately synchronized reset status reaches the node first, so the reply
       reports an error for a write that took effect.
     - medium
     - The acknowledge follows the synchronized request in every state, core reset included, and
       carries a done bit that is set only when the core performed the access.
     - test=core_reset
     - closed: test=core_reset sweeps a reset pulse over 32 offsets of a CTRL write
   * - DR6
     - The synchronized ring reset rises at the second edge, but the ready flop clears one edge
       later, so a byte is accepted in reset and lost. op_ready, tw_ready, cr_req_ready, cr_valid
       and ring_out_valid behave the same way.
     - medium
     - Every ready and valid output is ANDed with the inverse of the synchronized reset of its
       domain. Ready rises one cycle after the reset ends.
     - test=reset_edges
     - closed: test=reset_edges passes on every port
   * - DR7
     - A lane of about 4,000 cells and 550 scan flops needs 455 to 500 µm², and its planned
       25 × 18 µm region holds 450 µm², over 100% local density. The centre could not hold eight
       legal lanes.
     - high
     - Lane regions are sized from trial synthesis at no more than 70% (about 650 µm²). Macro pairs
       face into channels that open onto the logic.
     - trial placement density map and the CI floorplan check
     - closed: lane fences at 66.8 to 67.4% (runs/signoff-first.rst), floorplan check passes
   * - DR8
     - 7,000 scan flops take 2,552 µm² and leave 0.074 µm² a cell for the rest, below the smallest
       datapath cells of the kit. Hold and tree buffers add about 6,200 cells. The 110 × 165 µm
       outline would start near 61%.
     - medium
     - The outline is derived with the scan flops counted, now about 113 × 169 µm. At least 8,000
       buffers and 900 flops in the tile write port are budgeted.
     - first synthesis cell count in runs/, and the placed utilization
     - closed: 37,510 cells at first synthesis (runs/synth-first.rst), 56% at placement
   * - DR9
     - The 256 write data pins of a B macro lie in 12.24 µm. At FF each needs about 63 ps of hold,
       three to five BUFx2, so 1,280 buffers (93 µm²) must fit a 6 µm strip of 73 µm².
     - medium
     - About 15 µm of placeable space is kept before each pin window. Clocking the macros early
       enough that no hold buffers are needed, checked at FF, is the alternative.
     - hold at FF after the clock tree, with the buffer count at each macro, in runs/
     - closed: macros clocked 14 to 40 ps early, 71 hold buffers at the macros, hold +8.3 ps at FF (runs/cts-macro-clocks.rst)
   * - DR10
     - At 2 to 3 W/mm² on average and twice that over the lanes, one feed point a bump on a 50 µm
       pitch gives a drop of 3.4 to 5.2%, over the 3% limit. Feeding every strap would hide it.
     - medium
     - Bumps on a 50 µm pitch for each rail, under 16 µm pads, give the feed points. The mesh is
       densest over the lanes, and the drop is checked on the trial placement.
     - drop estimate at placement, and signoff ir
     - closed: signoff ir 2.53% after the pad feed and denser mesh (runs/signoff-clean-checkout.rst)
   * - DR11
     - Loads for the next instruction take 416 macro writes. With one staging register and a
       three-cycle handoff for each of 48 beats, the retire interval reaches about 560 cycles,
       over 520.
     - medium
     - The tile write staging holds two beats, so the port takes the next beat while the previous
       one is written.
     - test=workload, FIGURE retire_interval
     - closed: test=workload, retire interval 512 cycles
   * - DR12
     - A real op has the products 1 × 1 and 2^-12 × 2^-12, so its lane sum 1 + 2^-24 lies halfway
       between two FP32 values, and C = 0x00000001 (2^-149). The exact total is just above halfway
       and rounds to 0x3F800001. The plan read a subnormal C as zero, saw a tie and gave
       0x3F800000. The requirements read only FP16 subnormals as zero and flush only results.
     - medium
     - C keeps its exact value, subnormals included. Beside a nonzero sum a subnormal C reaches
       only the sticky bit, which keeps its sign. Alone on a zero sum it is a subnormal result and
       becomes a zero of its sign.
     - model unit tests, test=vectors with the subnormal C vectors
     - closed: the completion unit keeps a subnormal C, and test=vectors passes the subnormal C
       vectors, where the earlier rule fails 43 elements
   * - DR13
     - STATUS.invalid is set, and a ring write of 1 that clears it takes effect in the core cycle
       in which a new invalid element is reported. If the clear wins, the new event is lost. A
       write of 0 to ICOUNT in a retire cycle may leave 0 or 1, and the bench and the RTL can
       disagree. The ring is asynchronous, so ordinary ring tests seldom hit that cycle.
     - medium
     - The interface specification orders the events of an access cycle. A set wins over a clear
       in the same cycle. An ICOUNT write in a retire cycle stores the written value, the retire
       being counted before the write, because a count is started by writing ICOUNT and that
       instruction was issued before the write. A read returns the value from before the cycle.
     - test=ring_events, which sweeps the op against a fixed ring packet and pairs each write
       with a read of the same timing
     - closed: the RTL already gave these priorities, and test=ring_events passes with the event
       and the access in one cycle for both registers. RTL copies in which the clear wins, or the
       write stores the value plus one, fail it
   * - DR14
     - STATUS.dropped is set, and a ring write of 0x4 that clears it is performed in the core cycle
       in which the next reserved op is dropped. If the clear wins, the only record of the lost op
       is gone. A read in that cycle could return the flag before or after the drop.
     - medium
     - The flag follows the rules of the other flags: a set wins over a clear in the same cycle, and
       a read returns STATUS as it stood before the cycle's events.
     - test=ring_events+dropped (a halving search for the cycle in which a drop and a STATUS access
       meet, then a read and a clearing write swept around it), the gate check's probe that
       confirms the same-cycle case, faults dropped_clear_wins and dropped_read_new
     - closed: test=ring_events+dropped passes in sign-off's bench and on both netlists, the gate
       check's probe sees one read and one clearing write in a drop cycle with the flag kept, and
       dropped_clear_wins and dropped_read_new fail the bench (run release-1.3)
   * - DR15
     - A core reset in mid-traffic must clear STATUS.dropped and a ring reset alone must keep it.
       The flag's register has no asynchronous reset, and a reserved op held at the head when the
       core reset comes must not set it afterwards.
     - medium
     - The synchronized core reset clears the flag and empties the queue. The ring reset does not
       reach the core's registers.
     - test=ring_events+dropped (ring reset keeps the flag, core reset clears it and discards a
       held reserved op), make xsim, fault dropped_no_reset, sign-off's gate-level runs from
       random starts
     - closed: the dropped test and make xsim pass, dropped_no_reset fails the bench, and the
       gate-level runs pass from three random starts and from all ones (run release-1.3)
   * - DR16
     - A reserved op waits at the head while CTRL.enable is clear. A flag set when the op is
       accepted reports a drop that has not happened, and a driver that clears STATUS before it sets
       CTRL.enable would then miss the real drop.
     - medium
     - The flag is set by the drop itself, at the head and with CTRL.enable set, one op each cycle.
     - test=ring_events+dropped (two reserved ops queued and a third waiting with enable clear,
       STATUS 0 until enable is set), fault dropped_at_accept
     - closed: the dropped test passes and dropped_at_accept fails the bench (run release-1.3)
   * - DR17
     - A queue full of reserved ops, or reserved ops mixed with real ones, must leave one a cycle
       without stalling the port, and a real op behind them must still issue with its banks and
       ICOUNT as before. A reserved op must not enable a macro or a feeder edge.
     - low
     - Nothing changes in the sequencer but the drop's new output. The flag is sticky, so several
       drops set it once.
     - test=ring_events+dropped (12 reserved ops on consecutive edges, then real and reserved ops
       mixed, with gating on), test=ordering, test=vectors with reserved_op2 and reserved_op3,
       make gate-check (G2 and M1 to M4 over that stretch)
     - closed: the dropped test, test=ordering and test=vectors pass, and make gate-check holds G2
       and M1 to M4 over the bursts (run release-1.3)
   * - DR18
     - The flag's register is a spare flop added in metal. Left off the scan chains it is neither
       controllable nor observable in test, and a scan link added in metal between flops of
       different clock branches can miss hold at FF.
     - medium
     - The metal-only ECO stage joins the flop to a link of one of the shortest chains (chain 3,
       which grows from 481 to 482 flops), times both new links at the fast corner and puts spare
       buffers in front of a link that misses the margin (one here).
     - make scan-sim on the released netlist, sign-off's shift mode at FF, views/tmu_scan.tsv
     - closed: make scan-sim passes on the released netlist, the link into the flag's SI got one
       spare buffer (+8.7 to +21.9 ps at FF in the stage), and sign-off's shift hold at FF is
       +11.3 ps (run release-1.3)
   * - DR19
     - Behind the ring registers' clock gate, a drop in a cycle in which the gate is closed would be
       lost unless the drop joined the gate's enable, which changes the gate rules and needs a new
       gate term in metal.
     - medium
     - The flag's register hangs on the free-running core_clk, as CTRL does, so no gate enable
       changes.
     - make gate-check (G1 to G3 in every run), sign-off's equivalence of the ECO netlist with the
       synthesized patched RTL
     - closed: make gate-check holds G1 to G3 in every run, and equiv proves the clock and edge of
       all 7,767 registers against the synthesized patched RTL (run release-1.3)

The 1.0 GHz speed grade
-----------------------

Release 2.0 clocks core_clk at 1.0 ns instead of 1.176 ns, on new base layers, with the outline,
pins, port delays and modes of release 1.3. SG1 to SG5 are the findings of the grade's review, and
SG6 to SG16 the ways in which the grade's own changes can go wrong. Severity names the kind of fault
in brackets: a budget of the plan, or a limit that the locked bench or sign-off imposes. A status
that names grade-trial or grade-carry-save gives a figure of a trial layout. The release run,
release-2.0, signed off commit 2401fb6 from a clean clone, and every check of sign-off and of the
project passed in it. ``make gate-check`` was run on the RTL of commit 9bf1838 at 1.0 ns, and every
run passed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - SG1
     - Release 1.3 draws 18.64 mW of logic power at the workload, which is 21.9 mW at 1.0 GHz. A goal
       of 22.3 mW leaves 0.38 mW, and a register's clock pin costs about 1.1 µW at 1.0 GHz, so about
       350 added registers use it up before any logic is counted.
     - high (budget)
     - The goal is 23.0 mW, which allows about 5% more energy per instruction than release 1.3
       (11.8 nJ against 11.2 nJ). Each change records its flops and its power.
     - sign-off's power at the workload, with the bench at +period_ns=1.0, and the release record
     - closed: the carry-save multiply reached 23.10 mW and was not kept (run grade-carry-save),
       and the release draws 22.38 mW of logic at the workload (run release-2.0)
   * - SG2
     - Release 1.3 placed at 58.2% against the floorplan check's 59%, and its lane fences held up to
       70.1% of their own cells against 71%. That leaves room for about 400 scan flops, and a
       grade that adds stages can run out of it with no bound that says why.
     - high (budget)
     - A trial placement of the 1.3 function at 1.0 GHz sets the bounds, each with its reason, and
       every change carries its flop and area cost (Entiat-TMU plan, section Floorplan).
     - the trial placement and congestion map in runs/, and the floorplan check
     - closed: grade-trial set the bounds of 60% with spares, 71% in each lane fence and 62%
       routed. The release placed at 59.04% with spares and routed at 59.87%, with the lane fences
       at 69.8 to 70.7% of their own cells, and the floorplan check judges placement against 60%
       (run release-2.0)
   * - SG3
     - The locked bench counts exactly 512 feeder gate edges for each instruction (G2) and expects
       every core port to accept three cycles after the reset is released. A second stage behind
       the feeder's gate, or a port register in series, fails every run.
     - high (limit)
     - A broadcast stage belongs at the lane inputs behind the lane gates, and a port path gets
       duplicated registers rather than another cycle.
     - make gate-check and test=reset_edges, on the RTL and the gate netlists
     - closed: the grade adds no stage behind the feeder's gate and no port register, make
       gate-check passes every run, and sign-off's gate-level runs of the bench pass on both
       netlists, 24 of 24 from three random starts and from all ones (run release-2.0)
   * - SG4
     - RTL work that stops when placed slack is within 5% of the period allows −50 ps. The clock
       tree then adds about 21 ps of skew, and layouts of one netlist scatter by 22 ps, so such a
       netlist can miss the clock after routing.
     - medium (budget)
     - RTL work goes on until placed slack at SS is +30 ps or better.
     - the placed timing report at SS with scan flops, clock gates, OCV and uncertainty
     - open as written: the placement stage repairs setup with a 40 ps margin, and release-2.0
       placed at +68.2 ps at SS after it (make place-report) and signed off at +58.3 ps. Before that
       repair the released netlist placed at −4.6 ps on the multiply (fraction_l1 to product_l2)
       and +0.1 ps on tw_valid into the sequencer (run release-norepair). The multiply's RTL fix
       broke the power goal (SG1), so the closing rests on the repair's sizing, which the power
       and area goals absorbed
   * - SG5
     - The accumulate loop, unchanged, falls from +271 ps to about +95 ps. The static drop, scaled
       by the clock, reaches about 3.0% at the power goal.
     - medium (budget)
     - The loop keeps +50 ps or more at SS with OCV, with no exception. The supply grid is planned
       again from the worst point of release 1.3, at the VDD terminal of C0.
     - the loop report at SS with OCV, and sign-off's drop per rail
     - closed: the worst loop, lane 6, keeps +81.1 ps at SS with OCV and no exception, and the drop
       is VDD 2.28%, VSS 1.38% (run release-2.0). The 1.3 grid at 1.0 GHz had reached 2.965% (run
       grade-carry-save) before the narrow macros got straps of their own (SG13)
   * - SG6
     - The tile write port has 375 ps inside the block, 176 ps less than at 1.176 ns. tw_valid
       passed the accept logic, the buffer number and the core reset before it enabled the
       1,024 data-load bits of the two staging entries (+64.4 ps placed, +29.4 ps after the tree
       and repair, grade-trial). cr_ready with 495 ps could meet the same fan-out if the 512-bit
       read-out register were loaded from it.
     - high (limit)
     - Each entry's data load reads tw_valid, ready_q and tail alone. A beat to buffer 6 or 7, or
       one offered in the first cycle of a core reset, leaves its entry free, so the data loaded
       then is never written. cr_ready reaches only the C read unit's control flops, and cr_data
       loads on a registered enable.
     - sign-off's setup at SS on the tw\_ and cr\_ port groups, the integrator read, test=ordering
       (buffers 6 and 7), test=core_reset, test=reset_edges
     - closed: the bench passes on the RTL (make gate-check) and in sign-off's gate-level runs.
       tw_valid to u_tile_write.entry_data is the block's worst endpoint at +58.3 ps at SS, the
       tw_ready port has +93.4 ps, and the integrator read passes at SS, TT and FF (run
       release-2.0)
   * - SG7
     - A clock gate's enable is checked against the gate's own clock pin, which the tree reaches
       earlier than the registers behind it, so an enable path has less than a period. At 1.0 ns
       the tile write gate's enable carries tw_valid from its port, and the ring registers' enable
       now carries the drop from the sequencer.
     - medium (limit)
     - Enables are formed from registered terms where the protocol allows, and the enable setup of
       every gate cell is timed at SS like any data path.
     - sign-off's clock-gating setup at SS
     - closed: the worst clock-gate enable, u_cg_tile_write from tw_valid, has +97.9 ps at SS (run
       release-2.0)
   * - SG8
     - Placement now repairs setup with a 40 ps margin after the repair of slew and load. The cells
       that it sizes up shorten short paths too, so hold at FF can fall where it was met before.
     - medium (limit)
     - The port buffers are held through that repair, and the hold repair after the tree runs at
       FF on the final cells.
     - hold at FF in sign-off
     - closed: hold is +10.5 ps at FF, +16.8 ps at TT and +28.2 ps at SS (run release-2.0)
   * - SG9
     - The completion unit has seven stages, one more than in 1.3, so its gate stays open a cycle
       longer after the last element, which could break G3. A stage that read or wrote C again would
       break M2 and M4.
     - medium (limit)
     - The new stage registers the placed C between its shift and the 137-bit add. The unit's busy
       term covers every stage, which G3's 4,096 idle cycles absorb. Each C word is still read once
       as its odd column is taken and written once both elements are rounded, 128 writes for each
       instruction.
     - make gate-check (G3, M2 and M4 in every run), test=workload, test=accumulate
     - closed on the RTL: make gate-check passes every run, and test=workload reports a retire
       interval of 512 cycles
   * - SG10
     - The lane result register loads from the accumulator in the cycle after the last pair, so a
       lane finishes a cycle later. If the sequencer announced each group at the old time, the
       completion unit would take the results of the element before, and if the lane gates closed
       at the old time, the last sum would never reach the result register.
     - high (limit)
     - LANE_DEPTH is 6, the sequencer announces each group LANE_DEPTH + 2 cycles after its last read
       and holds the lane gates for LANE_DEPTH cycles after the last pair. The feeder's edges, which
       G2 counts, do not change, and the eight lane gates still pass the same edges (G1).
     - make gate-check (G1, G2), every result of test=workload, test=random and test=vectors
     - closed on the RTL: make gate-check passes every run, with every C row checked
   * - SG11
     - A change to a port path that added a register, or a cycle in the tile write accept logic,
       would make a port accept one cycle late after reset and fail test=reset_edges on every port.
     - high (limit)
     - The tile write change moves terms out of the data load and adds no register, and no other
       port path changes.
     - test=reset_edges on the RTL and the gate netlists
     - closed: test=reset_edges passes on the RTL (make gate-check), and sign-off's gate-level runs
       of the bench pass on both netlists, 24 of 24 (run release-2.0)
   * - SG12
     - The crossing buses and core_rst_n were bounded by 1,176 ps. At 1.0 ns that is more than one
       destination period, so a held bus could still settle after the request has passed the
       synchronizer into a core cycle shorter than the bound assumed.
     - medium (limit)
     - One setting bounds every crossing and core_rst_n by one functional core_clk period, 1,000 ps.
       ring_rst_n keeps 5,000 ps.
     - sign-off's constrained and crossings checks, and the exceptions report
     - closed: the constraints carry 1,000 ps, sign-off's constrained, exceptions and crossings
       checks pass (reset, synchronizers and qualified buses), and make exceptions-report passes
       (run release-2.0)
   * - SG13
     - The drop grows with the clock. In release 1.3 the worst point (VDD 2.51%) lay at the VDD
       terminal of C0, whose whole current went through one 0.12 µm M5 strap and its vias, and the
       1.3 grid at 1.0 GHz reached 2.965% (run grade-carry-save) against the limit of 3%.
     - high (limit)
     - The A and C macros get M5 straps of their own, 0.12 µm wide at a 1.08 µm pitch for the pair of
       rails, joined to their M4 pins and to the M6 straps, 7 to 8 a rail over each macro. Each
       orientation has its own pattern, which keeps the straps off the pin edge.
     - sign-off ir, per rail
     - closed: VDD 15.98 mV (2.28%) and VSS 9.64 mV (1.38%), with the worst VDD terminals at C1 and
       then C0 (run release-2.0)
   * - SG14
     - The locked bench runs at 1.176 ns unless it is told the period. A sign-off or gate check run
       at that period would check the old clock's phases against the ring, and a workload dump at it
       would price the power of 850 MHz.
     - medium (limit)
     - Sign-off adds +period_ns=1.0, the first clock of design.json, to every run, and make
       gate-check and the workload dump use 1.0 ns too.
     - the first line of every bench log, which prints the period
     - closed: make gate-check's logs print core_clk 1.000 ns, and in release-2.0 sign-off's bench
       passed 16 of 16 and its gate-level runs 24 of 24 with the +period_ns=1.0 that sign-off adds
   * - SG15
     - The lane band's M8 and M9 straps were 1.6 µm wide in releases 1.0 to 1.2 and left 0.4 µm
       between VDD and VSS, where the kit asks 1.0 µm (M8.S.8, M9.S.8). Sign-off did not judge the
       68 router markers that this made.
     - medium (limit)
     - The lane straps are 1.0 µm wide at a 4 µm pitch from the first grid, and the routing and ECO
       stages fail on any marker that the detailed router leaves.
     - the routing stage and the ECO stage
     - closed: release-2.0 routes with 0 router markers, and its DRC draw holds no M8.S.8 or M9.S.8
       marker
   * - SG16
     - STATUS.dropped now sits on the ring registers' gated clock. A drop in a cycle in which the
       gate is closed would be lost, and a gate that opened for every drop burst could break G3.
     - medium (limit)
     - The drop joins the gate's enable (busy), as the invalid and overflow events and the retire
       do. A drop happens only after an op was accepted, so G3's idle rule is unchanged.
     - test=ring_events+dropped with gating on, make gate-check (G3 and the dropped probe), the
       faults of STATUS.dropped
     - closed on the RTL: make gate-check passes, and its probe counts 43 drops in the dropped
       test, with one read and one clearing write in a drop cycle in the sweep. Sign-off's faults
       failed as they should, 18 of 18 (run release-2.0)

The compact derivative
----------------------

Release 3.0 is release 2.0 in a die 10% smaller, with the RTL, bench, clocks, port budgets, macros
and pin order of 2.0. CO1 to CO3 are the findings of the derivative's plan review. The arrangement
that answered CO1 got a review of its own before its trial, by a reviewer who had no part in it and
who read the requirements, the plan and the floorplan, region, grid, pin and spare scripts with a
first placement: CR1 to CR7 are its findings. Runs compact-shakedown and compact-trial-1 to -3 are
in runs/compact-trial.rst, and release-3.0 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - CO1
     - The port band (12 µm), the B fronts (15 µm) and the B macros (33.25 µm) fix the lane band's
       width and the A and C pairs its height. Shrunk to a 105.44 × 158.14 µm core, 2.0's
       arrangement leaves the lanes 4,386 µm² of room, so their 4,000 µm² of own cells sit at 91%
       against 71%.
     - high (budget)
     - The lanes' room, at least 5,640 µm² of fence, is the first figure of the floorplan. The A pair
       moves above the B pair into the north-east corner, so only the C pair stands in the lane
       band, and the port band and fronts are sized from what 2.0 placed in them (Entiat-TMU plan,
       section The compact outline).
     - the regions stage and the floorplan check of every lane fence; the trial's densities,
       congestion, slack and loops
     - closed: the eight lane fences hold 5,754.0 µm² with the lanes' own cells at 69.3 to 69.8%, the routed layout has no router marker, and every loop keeps +130.7 to +169.1 ps (run release-3.0)
   * - CO2
     - The spare grid starts 8.1 µm from the core's west edge at a 16.2 µm pitch. On the new core its
       columns fall inside the lane fences and the B macros, so no cluster stands in the B front,
       and a B feeder register lies 25 µm or more from a cluster against the 22 µm reach.
     - medium (budget)
     - The grid's columns run down the middle of each strip that the floorplan leaves for logic:
       the port band, the front of every macro's pin edge and the room east of a macro or fence.
       Fences keep their own clusters.
     - make spare-map on the trial and on the release layout, and its fault
     - closed: 50 clusters, the farthest register 18.95 µm away on the trial (compact-trial-3) and 18.44 µm on the release layout (run release-3.0)
   * - CO3
     - Release 2.0 has 645 west pins on M4 and 469 on M6. On about 154 µm between the edge
       margins, 645 M4 pins at every fifth track need 154.6 µm, and the pin script moves pins off M6
       in front of the new straps, so a pin check that compares layers with 2.0 fails.
     - medium (budget)
     - The pins keep 2.0's order at a target pitch of 0.138 µm, alternating M4 and M6 with two
       tracks at least between pins of one layer, and the script tightens the pitch until the
       lowest pin clears the 2 µm margin. The pin check holds the LEF's pins to 2.0's table in name,
       edge and order.
     - make pin-check against tests/cases/pins_release_2.0.tsv, make pin-check-bad, and the
       floorplan check's pin edges and order
     - closed: the 3.0 LEF has 645 west pins on M4 and 469 on M6 from 3.34 to 157.02 µm in 2.0's order, make pin-check passes on it and fails on the moved pin (run release-3.0)
   * - CR1
     - The dense M8 and M9 band over the lanes ended at the A pair's bottom (117.0 µm), as in 2.0,
       but the lanes now reach the north edge: lane 3 and most of lane 4, 2,003 of the 5,754 µm² of
       lane fence, lay under the 8 µm mesh.
     - medium (budget)
     - One mesh of 1.0 µm straps at a 4 µm pitch covers the whole core. The floorplan check now
       fails any lane fence box that an M9 strap of either rail does not cross at least every
       4 µm over its whole height.
     - the floorplan check's supply/lane_mesh item, which failed on the first arrangement
     - closed: compact-trial-1 and after pass it
   * - CR2
     - The bumps at x 3.73 and 103.73 µm landed on one VDD strap each, six of the nine VDD bumps,
       because the 8 µm mesh left only one strap of the rail under those pads. The plan asks at
       least two.
     - medium (budget)
     - The 4 µm mesh of CR1 puts two VDD straps under each west pad and three under each east
       pad. flow/ir_drop.tcl writes the feed points again for sign-off.
     - sign-off's ir check at the bump points of signoff/tmu.common.toml
     - closed: sign-off's drop is VDD 1.32% and VSS 1.30% against 2.28% and 1.38% in release 2.0 (run release-3.0)
   * - CR3
     - The room east of A0 held 10.8 µm² of cells in 1,030 µm², and the ring node that the plan put
       there was placed in B1's front, so ring_in_valid ran about 143 µm.
     - medium (budget)
     - A fence put the ring node into that room (compact-trial-1), but its core_clk registers
       followed it to the point farthest from the core_clk pin and the register skew rose to
       45.8 ps. The fence was taken out, the ring node stays in the B front as in 2.0, where its
       ring_clk paths keep more than 1.7 ns, and the plan lists the room as the area that the A
       pair's corner costs.
     - the clock report of each trial; the ring paths in sign-off's slack
     - closed: compact-trial-2 and -3
   * - CR4
     - The spare grid of the first commit left 388 registers farther than 22 µm from a cluster, in
       the B front, the C channel (u_c0.rd_data[1], 29.9 µm) and the A channel
       (u_sequencer.q_op[12], 29.0 µm).
     - medium (budget)
     - The column grid of CO2.
     - make spare-map
     - closed: every register within 22 µm, the farthest at 18.44 µm (run release-3.0)
   * - CR5
     - The floorplan check held 2.0's outline and 60%, and accepted an A pair on the north edge
       anywhere, so it would pass 2.0's arrangement shrunk.
     - low (budget)
     - The check holds the compact outline, 67% placed and 69% routed, and A0 above B0 on the B
       pair's pin line, with the lane mesh of CR1.
     - the floorplan check, whose macros/a_above_b item fails on release 2.0's placement
     - closed: passes on the trial and fails on 2.0's placement
   * - CR6
     - B0's write front held 183 µm² in 310 µm² of rows (59.2%), because the write registers that
       feed both B macros sit there, and three to five hold buffers an input would take it to 78
       to 90%.
     - low (budget)
     - Hold at FF after the tree is a figure of each trial, with the buffer count at each macro.
       The macros' clocks, set early as in 2.0, leave B0 221 hold buffers (about 10 µm²) and B1
       none.
     - the macro hold report of every stage from the tree on, and sign-off's hold at FF
     - closed: B0 takes 1 hold buffer and the other macros none, and hold at FF keeps +10.5 ps (run release-3.0)
   * - CR7
     - Runs cited in the plan had no record, the lane total and the trunk's area were misstated,
       and the lowest west pin, scan_out[16] at y 3.024 µm, lay 0.056 µm inside the 2 µm margin.
     - low (budget)
     - runs/compact-trial.rst and the runs table record the runs, the plan gives 5,754.0 µm² and
       267 µm², and the pin script tightens the pitch until the lowest pin clears the margin.
     - the pin script's own error on a pin below the margin; the floorplan log's pin line
     - closed: the lowest west pin stands at 3.344 µm
