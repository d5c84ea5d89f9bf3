name,figure,value
dcu,bench_frame_cycles,10240
dcu,bench_frame_end_ns,66878.5
dcu,bench_frame_start_ns,59291.4
dcu,bench_idle_end_ns,69826.2
dcu,bench_idle_start_ns,67974
dcu,bench_latency_cycles,8
dcu,cell_area_um2,11161.2
dcu,core_area_um2,136928
dcu,die_area_um2,232899
dcu,excepted_endpoints,220
dcu,exceptions,10
dcu,hold_slack_ns,0.007234
dcu,max_delays_ns,4.7407
dcu,period_ns,0.7407
dcu,power_mw,329.63
dcu,setup_slack_ns,0.034774
dcu,synth_cells,52700
dcu,timed_endpoints,81144
dcu,wire_length_um,1.12928e+06
