name,figure,value
dcu,bench_frame_cycles,10240
dcu,bench_frame_end_ns,66878.5
dcu,bench_frame_start_ns,59291.4
dcu,bench_idle_end_ns,69826.2
dcu,bench_idle_start_ns,67974
dcu,bench_latency_cycles,8
dcu,cell_area_um2,11345.5
dcu,core_area_um2,136928
dcu,die_area_um2,232899
dcu,excepted_endpoints,20332
dcu,exceptions,10
dcu,hold_slack_ns,0.005933
dcu,max_delays_ns,4.7407
dcu,period_ns,0.7407
dcu,power_mw,328.66
dcu,setup_slack_ns,0.029179
dcu,synth_cells,55100
dcu,timed_endpoints,103714
dcu,wire_length_um,1.17679e+06
dcu_1500,bench_frame_cycles,10240
dcu_1500,bench_frame_end_ns,60249.1
dcu_1500,bench_frame_start_ns,53419.7
dcu_1500,bench_idle_end_ns,62902.4
dcu_1500,bench_idle_start_ns,61235.3
dcu_1500,bench_latency_cycles,8
dcu_1500,cell_area_um2,11429.9
dcu_1500,core_area_um2,136928
dcu_1500,die_area_um2,232899
dcu_1500,excepted_endpoints,20332
dcu_1500,exceptions,10
dcu_1500,hold_slack_ns,0.001922
dcu_1500,max_delays_ns,4.6666
dcu_1500,period_ns,0.6666
dcu_1500,power_mw,359.313
dcu_1500,setup_slack_ns,0.016154
dcu_1500,synth_cells,55025
dcu_1500,timed_endpoints,103714
dcu_1500,wire_length_um,1.2077e+06
dcu_eco,bench_frame_cycles,10240
dcu_eco,bench_frame_end_ns,66878.5
dcu_eco,bench_frame_start_ns,59291.4
dcu_eco,bench_idle_end_ns,69826.2
dcu_eco,bench_idle_start_ns,67974
dcu_eco,bench_latency_cycles,8
dcu_eco,cell_area_um2,11345.5
dcu_eco,core_area_um2,136928
dcu_eco,die_area_um2,232899
dcu_eco,excepted_endpoints,20332
dcu_eco,exceptions,10
dcu_eco,hold_slack_ns,0.008808
dcu_eco,max_delays_ns,4.7407
dcu_eco,period_ns,0.7407
dcu_eco,power_mw,329.81
dcu_eco,setup_slack_ns,0.018888
dcu_eco,synth_cells,55100
dcu_eco,timed_endpoints,103714
dcu_eco,wire_length_um,1.17679e+06
