name,figure,value
tmu,bench_idle_start_ns,5867
tmu,bench_lanes,8
tmu,bench_retire_interval,512
tmu,cell_area_um2,6441.69
tmu,core_area_um2,18561.5
tmu,die_area_um2,19166.9
tmu,excepted_endpoints,424
tmu,exceptions,10
tmu,hold_slack_ns,0.011342
tmu,logic_power_mw,18.6417
tmu,max_delays_ns,6.176
tmu,period_ns,1.176
tmu,power_mw,53.7935
tmu,retire_overhead_cycles,0
tmu,setup_slack_ns,0.078209
tmu,synth_cells,38681
tmu,timed_endpoints,33726
tmu,wire_length_um,291370
tmu-eco-drill,bench_idle_start_ns,5867
tmu-eco-drill,bench_lanes,8
tmu-eco-drill,bench_retire_interval,512
tmu-eco-drill,cell_area_um2,6441.69
tmu-eco-drill,core_area_um2,18561.5
tmu-eco-drill,die_area_um2,19166.9
tmu-eco-drill,excepted_endpoints,420
tmu-eco-drill,exceptions,10
tmu-eco-drill,hold_slack_ns,0.01114
tmu-eco-drill,logic_power_mw,18.648
tmu-eco-drill,max_delays_ns,6.176
tmu-eco-drill,period_ns,1.176
tmu-eco-drill,power_mw,53.7998
tmu-eco-drill,retire_overhead_cycles,0
tmu-eco-drill,setup_slack_ns,0.078208
tmu-eco-drill,synth_cells,38508
tmu-eco-drill,timed_endpoints,33724
tmu-eco-drill,wire_length_um,290955
