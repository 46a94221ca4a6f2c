name,figure,value
mlsd,bench_crossing_pkt_cycles_max,3
mlsd,bench_latency_cycles_max,3888
mlsd,bench_latency_cycles_spread,0
mlsd,bench_symbols_per_frame_min,16
mlsd,cell_area_um2,1.59406e+06
mlsd,core_area_um2,4.75405e+06
mlsd,die_area_um2,4.92087e+06
mlsd,excepted_endpoints,150
mlsd,exceptions,10
mlsd,hold_slack_ns,0.022561
mlsd,max_delays_ns,8.333
mlsd,period_ns,8.333
mlsd,power_mw,125.756
mlsd,setup_slack_ns,-1.04989
mlsd,synth_cells,182416
mlsd,timed_endpoints,29135
mlsd,wire_length_um,6.59067e+06
