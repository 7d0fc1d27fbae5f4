Release 1.3
===========

Release 1.3 adds STATUS.dropped, a sticky flag for ops with a reserved opcode that are dropped at
the head of the queue, to the base layers of release 1.2 in metal and vias only. The same metal
change builds the lane band's M8 and M9 supply straps again at a width that keeps the kit's spacing
(runs/supply-markers.rst). The flag's specification is in doc/interface.rst, its placement and clock
in doc/plan.rst, section Spares, and its review rows are DR14 to DR19.

What changed against release-1.2:

* rtl/ stays the RTL of the base layers. eco/status_dropped/rtl.patch adds the flag: the sequencer
  brings out its drop term, and the ring registers keep the flag on the free-running core_clk and
  return it as STATUS bit 2. ``make eco-rtl`` applies the patch to a copy and ``make eco-synth``
  synthesizes it, and sign-off reads both.
* ``make signoff`` builds the base layers from the committed 1.2 inputs, checks that their routed
  DEF is that of release 1.2 (``make base-check``), applies eco/status_dropped/change.eco in the
  metal-only ECO stage and signs off the result. signoff/tmu.toml now carries the [frozen] table,
  and signoff/tmu_eco.toml is gone.
* The ECO stage takes chosen spares (``at SPARE``), joins a spare flop to one of the shortest scan
  chains (``scan NAME``), buffers a new scan link that misses hold at FF with free spare buffers,
  rebuilds the supply grid (``grid fixed``), and fails if the router leaves any marker.
* The bench checks STATUS bit 2 everywhere it reads STATUS and runs a directed test of the flag
  after test=ring_events. The two reserved-opcode vectors have a flags word of 4. Seven faults
  plant mutants of the flag in the patched RTL, and an eighth changes the base DEF under ``make
  base-check``.
* The views are written again from the released layout, with the scan chains' order as a new view
  (views/tmu_scan.tsv). The LEF's M9 supply pins over the lanes are 1.0 µm wide.

How it was run
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit 3ece15e beside
the locked limits, with an empty build folder and the flow at its pinned 4 threads, and then
``signoff run signoff/tmu.toml --release -j 8`` in the same clone. The commits after 3ece15e change
documents, runs/ and the reporting scripts scripts/drc_windows.py and scripts/spare_picture.py only.
CI (``.ci/run`` with an empty HOME, from a fresh clone) passed on e6fbeab, whose code is that of the
release commit.

::

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8                      (69 minutes)
   base-check: PASS, build/tmu/final/tmu.def is the routed DEF of release 1.2 (sha256 df5eb81e...)
   ECO: scan flag joins chain 3 between u_tile_write.c_wr_addr[2] and u_tile_write.c_wr_addr[1],
        19.0 um more, 482 flops
   ECO: round 1, hold at spare_09_flop_0/SI 8.7 ps
   ECO: round 2, hold at spare_09_flop_0/SI 21.9 ps
   ECO: the router leaves 0 markers
   PASS  frozen       6 of 6 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  rtl          7 of 7 items passed, 1420 s
   PASS  bench        16 of 16 items passed, 1345 s
   PASS  coverage     3 of 3 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  gatesim      24 of 24 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 2381 s
   PASS  faults       18 of 18 items passed, 689 s
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, record
   signoff: PASS, sign-off and every check of the project

   signoff run signoff/tmu.toml --release -j 8                            (50 minutes)
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  frozen       6 of 6 items passed, 334 s
   PASS  faults       18 of 18 items passed, 646 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tmu: 32 passed; not applicable: antenna, levels

The base DEF of the clean clone equals the 1.2 release DEF and the development build's, and the
released DEF (sha256 e3448f2b...) equals the development build's, on which the extra DRC draws ran.

Before-and-after
----------------

==============================================  ===============  ===================  ===================
Figure                                          Asked            release-1.2          release-1.3
==============================================  ===============  ===================  ===================
setup, func, SS                                 ≥ +35 ps         +78.2 ps             +78.2 ps
hold, FF                                        ≥ +6 ps          +11.1 ps             +11.3 ps
every lane's loop, SS with OCV, no exception    ≥ +100 ps        +271.0 to +319.8     +271.0 to +319.8
shift setup, SS                                 ≥ 0              +464.4 ps            +451.9 ps
logic power at the workload                     ≤ 19.0 mW        18.65 mW             18.64 mW
power at the workload, macros' estimate in      none             53.80 mW             53.79 mW
static drop VDD / VSS                           ≤ 3%             2.51 / 1.96%         2.51 / 1.97%
die area                                        ≤ 19,167 µm²     19,166.9 µm²         19,166.9 µm²
placement utilization (floorplan check)         ≤ 59%            58.2%                58.2% (base)
each lane's own cells                           ≤ 71%            69.3 to 70.1%        69.3 to 70.1%
SLVT share                                      ≤ 35%            1.5%                 1.5%
retire interval                                 ≤ 520 cycles     512                  512
placed cells                                    none             42,778               42,778
spares used                                     none             0                    11
cells added, removed, resized, moved            0                none                 0, 0, 0, 0
nets rerouted                                   none             none                 31
router markers                                  0                68                   0
stock DRC markers of draw 1, rules              none             37,763 in 15         33,410 in 13
register skew, core_clk, SS                     25 ps            20.6 ps              20.6 ps
insertion at the port registers, core_clk, SS   none             166.5 ps             165.6 ps
port skew, core_clk, SS                         58.8 ps          10.9 ps              11.0 ps
lines, branches covered                         90%              508, 218 of them     513, 220 of them
mutants caught                                  26/30, 14/20     29/30, 19/20         29/30, 19/20
faults caught                                   all              10 of 10             18 of 18
==============================================  ===============  ===================  ===================

The 31 rerouted nets are the 29 signal nets whose pins the change moved (its 11 new nets, 13 nets
that it took a pin from or added one to, and 5 tie nets of clusters 02, 09 and 22) and the two
supply nets, whose lane straps were built again. Of the stock DRC markers, M8.S.8 and M9.S.8 (68) are
gone and V7.M8.AUX.2 fell from 16,618 to 12,334 with the narrower straps. Every other rule counts
the same in the same draw. Shift setup fell by 12.5 ps on its worst path, from packet[9] to icount[23], whose
net _2780_ gained the read decode's NOR2 and was routed again. It stays far above 0.

Equivalence and the RTL
-----------------------

equiv compared the released netlist with the synthesis of the patched RTL: 7,767 of 7,767 registers'
next states, clocks and resets, 527 outputs and 908 macro inputs proved equal, with scan_en at 0.
rtl compared it with the patched RTL: 7,465 registers proved and the rest, 302 compare points in the
completion unit's datapath, with no difference in 64 random runs of 20,000 cycles. The flag is the
register spare_09_flop_0 in the netlist and u_ring_regs.dropped in the RTL, and both checks matched it.
The bench's runs, the directed test of the flag among them, passed on the released netlist and on
the synthesized one in sign-off's gate-level check, from three random starts and from all ones.

The change
----------

=============  ==================  =====================================================
Need           Spare               Role
=============  ==================  =====================================================
flag           spare_09_flop_0     STATUS.dropped, free-running core_clk, scan chain 3
head_nand      spare_09_nand2_0    q_valid[0] and opcode bit 1 at the head
drop_nor       spare_09_nor2_0     with CTRL.enable, the drop
keep_aoi       spare_09_aoi22_0    the flag, unless a STATUS write clears bit 2
hold_nor       spare_09_nor2_1     drop or keep
next_nor       spare_02_nor2_0     outside the core reset, the next state
status_nor     spare_22_nor2_0     address 1 decode for the read
flag_inv       spare_22_inv_0      the flag, true
read_aoi       spare_22_aoi22_0    ICOUNT bit 2 at address 2 or the flag at address 1
read_inv       spare_22_inv_1      into A3 of the AO32 in front of rdata[2]
hold           spare_09_buf_1      hold of the scan link into the flag's SI
=============  ==================  =====================================================

Slack through the reconnected pins, stage timing on the stage's own extraction:

=======================  =====================  =====================
Pin                      setup SS, before       hold FF, before
                         and after (ps)         and after (ps)
=======================  =====================  =====================
u_ring_regs._462_/A2     +747.3, +621.5         +89.9, +173.1
u_ring_regs._462_/A3     +933.7, +698.6         +56.5, +70.3
spare_09_flop_0/D        new, +699.0            new, +83.6
spare_09_flop_0/SI       new, +970.2            new, +21.9
c_wr_addr[1]/SI          new link, +896.4       new link, +50.8
=======================  =====================  =====================

The stage took 1.5 minutes in the clone, detailed routing included.

Scan
----

The flag's flop joined chain 3, one of the five shortest core_clk chains, which grew from 481 to 482
flops, so the chains stay within one flop of each other. ``make scan-sim`` shifted all 17 chains of
the released netlist (7,767 flops, 8,311 bits compared) and the floorplan check passed its chain and
balance items. The first version of the stage took the link that the flop lengthened least on any
chain (chain 2, 0.6 µm more, 483 flops), which failed the floorplan check's balance item and with it
the fault turned_macro's clean run in a development sign-off, so the stage now keeps to the shortest
chains. views/tmu_scan.tsv gives the order of every chain.

eco/scan_drill, run with ``SCAN_HOLD_MARGIN_PS=60`` on the same base, joined a spare flop to chain 0
and needed three rounds of buffers: hold at FF went from +23.0 and +15.6 ps to +68.1 and +65.4 ps
with six spare buffers, the router left 0 markers, and ``make scan-sim`` passed on its netlist. It
is not part of the release.

DRC draws
---------

``drc_windows.py --changed`` lists the windows that the change's wiring crosses, from the base and
released DEFs: 69 windows, most of them over the lane band, whose supply straps changed. Beside the
release run's draw (seed 1), ``signoff run signoff/tmu.toml --only drc --seed N`` ran on the same
layout for the seeds below, all with 0 judged markers and no M8.S.8 or M9.S.8 marker.

Seeds 2 to 19 ran, 18 draws beside the release run's, and together the 19 draws reached 152 of the
204 windows. Of the 69 windows that the change's wiring crosses, 68 were reached, each with 0 judged
markers, and no draw showed an M8.S.8 or M9.S.8 marker. One was never reached: window 7,4 (x 66.2 to
75.6 µm, y 39.8 to 49.7 µm), which holds parts of the nets _2784_, eco_dropped_n, net1483 and
net1485. No draw of the 1.2 layout reached it either. Over the whole die, 21 windows that hold
standard cells were never drawn (1,1 5,1 10,1 3,2 7,4 7,12 8,12 7,13 8,13 9,13 11,13 10,14 11,14
3,15 4,15 7,15 8,15 9,15 11,15 0,16 4,16), and 31 more hold no standard cell. Seeds 20 and 21 were
stopped unfinished to land the release. The map, by draws that reached each window::

    16 .541.19...11
    15 794..46.....
    14 7922133.1...
    13 9534425...1.
    12 7759944....1
    11 489995631...
    10 586795916..1
     9 4688889531..
     8 697965725...
     7 643977643...
     6 255966552..1
     5 22838551411.
     4 2884797.....
     3 9482376661.1
     2 916.249985.1
     1 5.236.6983.2
     0 1353426981.1

Still listed
------------

* The hold buffers of a scan link are picked by distance alone, so a buffer may come from the next
  cluster and add wire, as in the drill.
* The bench model sets the flag when a reserved op is accepted, not when it leaves the head, so a
  STATUS check at the end of a step holds only once every queued op has left. The directed test
  checks the timing. The same-cycle sweep runs at one phase of the two clocks only.
* Sign-off's own mutant draw has no mutant in the new logic, so the seven faults stand for it.
* The spare reach is 23 µm after the change (22.03 µm at worst), against 22 µm on the base.
* eco/drill no longer passes the stage (no ``grid fixed``) nor the bench of 1.3 (its RTL is the
  base's). It stays as the record of release 1.2.
