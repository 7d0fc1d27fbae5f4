# Function-neutral drill of the metal-only ECO stage
#
# Each change leaves the function as it was, so that equivalence with the
# unchanged RTL proves the stage. Names are those of the routed netlist.

# lane 2: an inverter pair in front of one gate of the special bits
spare lane_first inv
spare lane_second inv
disconnect g_lane[2].u_lane._6215_/B
connect lane_first/A g_lane[2].u_lane._3427_
connect lane_first/Y new:eco_drill_lane_n
connect lane_second/A new:eco_drill_lane_n
connect lane_second/Y new:eco_drill_lane_p
connect g_lane[2].u_lane._6215_/B new:eco_drill_lane_p

# completion unit: a NAND2 with both inputs joined, then an inverter, in
# front of the C read enable
spare complete_nand nand2
spare complete_inv inv
disconnect u_complete._8007_/A
connect complete_nand/A u_complete._3916_
connect complete_nand/B u_complete._3916_
connect complete_nand/Y new:eco_drill_complete_n
connect complete_inv/A new:eco_drill_complete_n
connect complete_inv/Y new:eco_drill_complete_p
connect u_complete._8007_/A new:eco_drill_complete_p

# ring node: a spare flop on ring_clk copies packet bit 10 and takes over its
# functional load, while the bit's own flop keeps driving the scan chain
spare ring_copy flop ring_clk
connect ring_copy/D u_ring._198_
connect ring_copy/QN new:eco_drill_ring_packet10
disconnect u_ring._398_/A
connect u_ring._398_/A new:eco_drill_ring_packet10
