name,figure,value
deskew_station,bench_cycles,5993
deskew_station,bench_full_load_end_ns,3362.5
deskew_station,bench_full_load_start_ns,962.7
deskew_station,bench_idle_end_ns,5992.5
deskew_station,bench_idle_start_ns,4992.7
deskew_station,bench_latency_cycles,14.87
deskew_station,bench_throughput_pct,100.07
deskew_station,cell_area_um2,9776.93
deskew_station,core_area_um2,67303.6
deskew_station,die_area_um2,68514.3
deskew_station,excepted_endpoints,394
deskew_station,exceptions,27
deskew_station,hold_slack_ns,-0.016965
deskew_station,max_delays_ns,13
deskew_station,period_ns,1
deskew_station,power_mw,152.623
deskew_station,setup_slack_ns,-0.118065
deskew_station,synth_cells,59811
deskew_station,timed_endpoints,73773
deskew_station,wire_length_um,798036
lane_octet,bench_cycles,5993
lane_octet,bench_full_load_end_ns,3362.5
lane_octet,bench_full_load_start_ns,962.7
lane_octet,bench_idle_end_ns,5992.5
lane_octet,bench_idle_start_ns,4992.7
lane_octet,bench_latency_cycles,14.87
lane_octet,bench_throughput_pct,100.07
lane_octet,cell_area_um2,5232.88
lane_octet,core_area_um2,7660.08
lane_octet,die_area_um2,8043.13
lane_octet,excepted_endpoints,5032
lane_octet,exceptions,16
lane_octet,hold_slack_ns,0.010028
lane_octet,max_delays_ns,13
lane_octet,period_ns,1
lane_octet,power_mw,13.5184
lane_octet,setup_slack_ns,0.127596
lane_octet,synth_cells,35153
lane_octet,timed_endpoints,32580
lane_octet,wire_length_um,147490
