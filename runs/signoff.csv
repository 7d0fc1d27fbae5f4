name,figure,value
tmu,bench_idle_start_ns,5867
tmu,bench_lanes,8
tmu,bench_retire_interval,512
tmu,cell_area_um2,6383.33
tmu,core_area_um2,18561.5
tmu,die_area_um2,19166.9
tmu,excepted_endpoints,420
tmu,exceptions,10
tmu,hold_slack_ns,0.007684
tmu,max_delays_ns,6.176
tmu,period_ns,1.176
tmu,power_mw,55.6974
tmu,retire_overhead_cycles,0
tmu,setup_slack_ns,0.07534
tmu,synth_cells,37044
tmu,timed_endpoints,33722
tmu,wire_length_um,288573
