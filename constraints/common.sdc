# Entiat-TMU clocks and common constraints

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Bound each crossing and reset wire by one functional core_clk period, in every mode
set crossing_delay 1000

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because they have a typical view only. Their setup and hold
# checks grow by 10% at both ends, so that the hold at their write pins keeps its margin.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# asynchronous resets
# core_rst_n is asynchronous and only enters its two-flop synchronizer, so its wire is bounded to one core period.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports core_rst_n]
# A synchronizer's first stage needs no hold check on an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and only enters its two-flop synchronizer, so its wire is bounded to one ring period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# A synchronizer's first stage needs no hold check on an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n]

# core_clk and ring_clk crossings
# The ring node's request level and the access it holds stable cross into core_clk, where the request passes a
# two-flop synchronizer before the held fields are read. One core period keeps them settled well before that.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge level and the read data and done bit it holds stable cross back into ring_clk behind a
# two-flop synchronizer. The same bound of one core period applies.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
