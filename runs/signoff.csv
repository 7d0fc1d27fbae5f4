name,figure,value
tmu,bench_idle_start_ns,5021
tmu,bench_lanes,8
tmu,bench_retire_interval,512
tmu,cell_area_um2,6614.6
tmu,core_area_um2,16632.1
tmu,die_area_um2,17205.4
tmu,excepted_endpoints,424
tmu,exceptions,10
tmu,hold_slack_ns,0.010484
tmu,logic_power_mw,21.714
tmu,max_delays_ns,6
tmu,period_ns,1
tmu,power_mw,62.9586
tmu,retire_overhead_cycles,0
tmu,setup_slack_ns,0.064512
tmu,synth_cells,40071
tmu,timed_endpoints,34722
tmu,wire_length_um,283748
