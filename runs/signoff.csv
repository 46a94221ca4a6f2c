name,figure,value
mlsd,bench_crossing_pkt_cycles_max,3
mlsd,bench_latency_cycles_max,3888
mlsd,bench_latency_cycles_spread,0
mlsd,bench_symbols_per_frame_min,16
mlsd,cell_area_um2,1.49011e+06
mlsd,core_area_um2,4.75405e+06
mlsd,die_area_um2,4.92087e+06
mlsd,excepted_endpoints,150
mlsd,exceptions,10
mlsd,hold_slack_ns,0.019007
mlsd,max_delays_ns,8.333
mlsd,period_ns,8.333
mlsd,power_mw,114.608
mlsd,setup_slack_ns,-0.308426
mlsd,synth_cells,172854
mlsd,timed_endpoints,28183
mlsd,wire_length_um,6.08295e+06
