# Entiat-TMU synthesis

# Read the options from tools.mk
set options [dict create {*}$argv]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# Read the SS views, cells first since the first file sets the units
read_liberty {*}[dict get $options -libs]
read_lef {*}[dict get $options -lefs]

# Bar the weak xp drives, which the platform also keeps out to ease congestion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Map every register to DFFHQNx1, whose scan twin SDFHx1 the floorplan swaps in.
# The other flops have no scan twin of the same footprint, or an asynchronous set and reset.
set_dont_use {DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQNx* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL* DHLx* DLLx*}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# Keep the units as modules, so that every cell name carries the path of its unit
set_keep_hierarchy {tmu_lane tmu_complete tmu_feeder tmu_sequencer tmu_tile_write tmu_c_read tmu_ring tmu_ring_regs}

# Read the design and its functional constraints
read_rtl -top $top {*}[dict get $options -sources]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Derate cells 5% beyond the sign-off derate, as room for what placement adds
set_timing_derate -late 1.10 -cell_delay

# Build each lane's accumulate loop for about 605 ps, so that some 360 ps of the
# period stay for the wires and buffers that placement adds inside the loop
set_path_margin 360 -to [get_cells {g_lane*.u_lane/acc* g_lane*.u_lane/result*}]

# Price the power of the bench's workload, without clock gates of its own
read_activity -scope tmu_tb/dut [dict get $options -activity]
set_clock_gating -off
synthesize -effort high -power 1

# Drop the synthesis margins, so that the reports hold the sign-off constraints
unset_path_exceptions -to [get_cells {g_lane*.u_lane/acc* g_lane*.u_lane/result*}]
set_timing_derate -late 1.05 -cell_delay

# Write the reports and the flat netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -to [get_cells {g_lane*.u_lane/acc* g_lane*.u_lane/result*}] > $out/loop.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
