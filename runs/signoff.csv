name,figure,value
dcu,bench_frame_cycles,10240
dcu,bench_frame_end_ns,66878.5
dcu,bench_frame_start_ns,59291.4
dcu,bench_idle_end_ns,69826.2
dcu,bench_idle_start_ns,67974
dcu,bench_latency_cycles,8
dcu,cell_area_um2,10976.7
dcu,core_area_um2,136928
dcu,die_area_um2,232899
dcu,excepted_endpoints,19714
dcu,exceptions,10
dcu,hold_slack_ns,0.006339
dcu,max_delays_ns,4.7407
dcu,period_ns,0.7407
dcu,power_mw,327.787
dcu,setup_slack_ns,0.038651
dcu,synth_cells,52807
dcu,timed_endpoints,100732
dcu,wire_length_um,1.13792e+06
dcu_eco,bench_frame_cycles,10240
dcu_eco,bench_frame_end_ns,66878.5
dcu_eco,bench_frame_start_ns,59291.4
dcu_eco,bench_idle_end_ns,69826.2
dcu_eco,bench_idle_start_ns,67974
dcu_eco,bench_latency_cycles,8
dcu_eco,cell_area_um2,10977
dcu_eco,core_area_um2,136928
dcu_eco,die_area_um2,232899
dcu_eco,excepted_endpoints,19714
dcu_eco,exceptions,10
dcu_eco,hold_slack_ns,0.007461
dcu_eco,max_delays_ns,4.7407
dcu_eco,period_ns,0.7407
dcu_eco,power_mw,328.941
dcu_eco,setup_slack_ns,0.013437
dcu_eco,synth_cells,52807
dcu_eco,timed_endpoints,100732
dcu_eco,wire_length_um,1.13792e+06
dcu_reset_eco,bench_frame_cycles,10240
dcu_reset_eco,bench_frame_end_ns,66878.5
dcu_reset_eco,bench_frame_start_ns,59291.4
dcu_reset_eco,bench_idle_end_ns,69826.2
dcu_reset_eco,bench_idle_start_ns,67974
dcu_reset_eco,bench_latency_cycles,8
dcu_reset_eco,cell_area_um2,10977
dcu_reset_eco,core_area_um2,136928
dcu_reset_eco,die_area_um2,232899
dcu_reset_eco,excepted_endpoints,19714
dcu_reset_eco,exceptions,10
dcu_reset_eco,hold_slack_ns,0.007015
dcu_reset_eco,max_delays_ns,4.7407
dcu_reset_eco,period_ns,0.7407
dcu_reset_eco,power_mw,328.941
dcu_reset_eco,setup_slack_ns,0.013433
dcu_reset_eco,synth_cells,52884
dcu_reset_eco,timed_endpoints,100732
dcu_reset_eco,wire_length_um,1.13819e+06
