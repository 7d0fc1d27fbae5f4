Entiat-TMU design review
========================

The plan was reviewed against the requirements before design work began, and again after the first
full pass, which added DR12 and DR13. The table gives each fault that a review showed with a
concrete case, and the fix made in the plan. DR14 to DR19 are the ways in which STATUS.dropped, added
in metal for release 1.3, can go wrong.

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
