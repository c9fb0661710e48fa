name,figure,value
dws,bench_data_latency_cycles,6
dws,bench_lines_per_cycle,0.9925
dws,bench_request_latency_cycles,9
dws,bench_round_trip_cycles,160
dws,bench_trackers_per_home,11
dws,cell_area_um2,26132
dws,core_area_um2,52282.7
dws,die_area_um2,54318.8
dws,excepted_endpoints,412
dws,exceptions,16
dws,hold_slack_ns,0.005456
dws,max_delays_ns,0.714
dws,period_ns,0.714
dws,power_mw,109.066
dws,setup_slack_ns,0.029834
dws,synth_cells,140737
dws,throughput_ratio,0.9925
dws,timed_endpoints,235726
dws,wire_length_um,1.2405e+06
