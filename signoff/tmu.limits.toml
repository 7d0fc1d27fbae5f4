# Entiat-TMU limits

kind = "block"
kit = "asap7"

# ceiling at twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3

# signals through M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the drop, each instance, scaled from 850 MHz to 1.0 GHz
[power]
macro_mw.fakeram7_64x256 = 4.71
macro_mw.fakeram7_256x32 = 2.36
macro_mw.fakeregfile_128x64 = 2.36

# clocks by mode; core_clk is the 1.0 GHz speed grade (the 850 MHz grade closed at 1.176 ns)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets in functional mode, the same external delays as at 850 MHz
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained retire interval, at most 16 x 256/lanes + 8 cycles
[[goal]]
figure = "retire_overhead_cycles"
value = "bench_retire_interval - 4096 / bench_lanes"
max = 8

# compact outline, 10% under the 19,167 um2 of the outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 17250
