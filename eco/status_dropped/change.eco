# STATUS.dropped in metal on the base layers of release 1.2
#
# The gates follow the synthesis of the patched RTL (eco/status_dropped/rtl.patch)
# with the base netlist's own nets. Names are those of the routed base netlist.
# The flag's flop is the free-running core_clk spare nearest the sequencer and
# the ring registers, since the ring registers' gated clock has no spare flop.

# supply: the lane band's M8 and M9 straps at the width that keeps the kit's
# wide-metal spacing (M8.S.8, M9.S.8), which the base layers break
grid fixed

# flag register, on the scan chain
spare flag flop core_clk at spare_09_flop_0
scan flag

# drop: q_valid[0], opcode bit 1 and CTRL.enable at the head of the queue
spare head_nand nand2 at spare_09_nand2_0
spare drop_nor nor2 at spare_09_nor2_0
connect head_nand/A u_sequencer._094_
connect head_nand/B u_sequencer._095_
connect head_nand/Y new:eco_dropped_head_n
connect drop_nor/A new:eco_dropped_head_n
connect drop_nor/B u_ring_regs._033_
connect drop_nor/Y new:eco_dropped_set

# keep: the flag stays unless a STATUS write clears bit 2 (wdata bit 2 is packet[18])
spare keep_aoi aoi22 at spare_09_aoi22_0
connect keep_aoi/A1 _2784_
connect keep_aoi/A2 u_ring_regs._262_
connect keep_aoi/B1 new:eco_dropped_n
connect keep_aoi/B2 new:eco_dropped_n
connect keep_aoi/Y new:eco_dropped_keep

# next state: (set or keep) outside the core reset
spare hold_nor nor2 at spare_09_nor2_1
spare next_nor nor2 at spare_02_nor2_0
connect hold_nor/A new:eco_dropped_set
connect hold_nor/B new:eco_dropped_keep
connect hold_nor/Y new:eco_dropped_hold_n
connect next_nor/A new:eco_dropped_hold_n
connect next_nor/B net1485
connect next_nor/Y new:eco_dropped_next
connect flag/D new:eco_dropped_next
connect flag/QN new:eco_dropped_n

# read data bit 2: ICOUNT bit 2 or, at address 1, the flag
# The AO32 in front of rdata[2] takes the reset term alone on A2 and the
# selected bit on A3.
spare status_nor nor2 at spare_22_nor2_0
spare flag_inv inv at spare_22_inv_0
spare read_aoi aoi22 at spare_22_aoi22_0
spare read_inv inv at spare_22_inv_1
connect status_nor/A u_ring._041_
connect status_nor/B _2780_
connect status_nor/Y new:eco_dropped_address
connect flag_inv/A new:eco_dropped_n
connect flag_inv/Y new:eco_dropped_p
connect read_aoi/A1 net713
connect read_aoi/A2 u_ring_regs._089_
connect read_aoi/B1 new:eco_dropped_address
connect read_aoi/B2 new:eco_dropped_p
connect read_aoi/Y new:eco_dropped_read_n
connect read_inv/A new:eco_dropped_read_n
connect read_inv/Y new:eco_dropped_read
disconnect u_ring_regs._462_/A2
connect u_ring_regs._462_/A2 net1483
disconnect u_ring_regs._462_/A3
connect u_ring_regs._462_/A3 new:eco_dropped_read
