name,figure,value
tmu,bench_idle_start_ns,5021
tmu,bench_lanes,8
tmu,bench_retire_interval,512
tmu,cell_area_um2,6645.64
tmu,core_area_um2,18561.5
tmu,die_area_um2,19166.9
tmu,excepted_endpoints,424
tmu,exceptions,10
tmu,hold_slack_ns,0.010487
tmu,logic_power_mw,22.3753
tmu,max_delays_ns,6
tmu,period_ns,1
tmu,power_mw,63.6253
tmu,retire_overhead_cycles,0
tmu,setup_slack_ns,0.058345
tmu,synth_cells,40071
tmu,timed_endpoints,34722
tmu,wire_length_um,289301
