name,figure,value
mlsd,bench_crossing_pkt_cycles_max,3
mlsd,bench_latency_cycles_max,3888
mlsd,bench_latency_cycles_spread,0
mlsd,bench_symbols_per_frame_min,16
mlsd,cell_area_um2,1.21075e+06
mlsd,core_area_um2,4.71178e+06
mlsd,die_area_um2,4.87786e+06
mlsd,excepted_endpoints,150
mlsd,exceptions,10
mlsd,hold_slack_ns,-0.224192
mlsd,max_delays_ns,8.333
mlsd,period_ns,8.333
mlsd,power_mw,90.2929
mlsd,setup_slack_ns,-2.23661
mlsd,synth_cells,140650
mlsd,timed_endpoints,19955
mlsd,wire_length_um,5.55582e+06
