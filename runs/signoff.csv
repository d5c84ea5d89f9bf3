name,figure,value
dcu,bench_frame_cycles,10240
dcu,bench_frame_end_ns,66878.5
dcu,bench_frame_start_ns,59291.4
dcu,bench_idle_end_ns,69826.2
dcu,bench_idle_start_ns,67974
dcu,bench_latency_cycles,8
dcu,cell_area_um2,11013.6
dcu,core_area_um2,136928
dcu,die_area_um2,232899
dcu,excepted_endpoints,19672
dcu,exceptions,10
dcu,hold_slack_ns,0.008639
dcu,max_delays_ns,4.7407
dcu,period_ns,0.7407
dcu,power_mw,327.948
dcu,setup_slack_ns,0.045042
dcu,synth_cells,52807
dcu,timed_endpoints,100606
dcu,wire_length_um,1.12421e+06
dcu_eco,bench_frame_cycles,10240
dcu_eco,bench_frame_end_ns,66878.5
dcu_eco,bench_frame_start_ns,59291.4
dcu_eco,bench_idle_end_ns,69826.2
dcu_eco,bench_idle_start_ns,67974
dcu_eco,bench_latency_cycles,8
dcu_eco,cell_area_um2,11014.1
dcu_eco,core_area_um2,136928
dcu_eco,die_area_um2,232899
dcu_eco,excepted_endpoints,19672
dcu_eco,exceptions,10
dcu_eco,hold_slack_ns,0.011081
dcu_eco,max_delays_ns,4.7407
dcu_eco,period_ns,0.7407
dcu_eco,power_mw,329.086
dcu_eco,setup_slack_ns,0.038614
dcu_eco,synth_cells,52807
dcu_eco,timed_endpoints,100606
dcu_eco,wire_length_um,1.12426e+06
