name,figure,value
dws,bench_data_latency_cycles,6
dws,bench_lines_per_cycle,0.9901
dws,bench_request_latency_cycles,9
dws,bench_round_trip_cycles,160
dws,bench_trackers_per_home,11
dws,cell_area_um2,26854.5
dws,core_area_um2,52282.7
dws,die_area_um2,54318.8
dws,excepted_endpoints,412
dws,exceptions,16
dws,hold_slack_ns,0.016325
dws,max_delays_ns,0.714
dws,period_ns,0.714
dws,power_mw,106.671
dws,setup_slack_ns,0.026012
dws,synth_cells,140638
dws,throughput_ratio,0.9901
dws,timed_endpoints,235837
dws,wire_length_um,1.26109e+06
