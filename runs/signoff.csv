name,figure,value
dcu_1500,bench_frame_cycles,10240
dcu_1500,bench_frame_end_ns,60249.1
dcu_1500,bench_frame_start_ns,53419.7
dcu_1500,bench_idle_end_ns,62902.4
dcu_1500,bench_idle_start_ns,61235.3
dcu_1500,bench_latency_cycles,8
dcu_1500,cell_area_um2,11286
dcu_1500,core_area_um2,136928
dcu_1500,die_area_um2,232899
dcu_1500,excepted_endpoints,19727
dcu_1500,exceptions,10
dcu_1500,hold_slack_ns,0.004727
dcu_1500,max_delays_ns,4.6666
dcu_1500,period_ns,0.6666
dcu_1500,power_mw,359.407
dcu_1500,setup_slack_ns,0.01458
dcu_1500,synth_cells,54440
dcu_1500,timed_endpoints,100789
dcu_1500,wire_length_um,1.19659e+06
