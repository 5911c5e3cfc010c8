name,figure,value
gtl_tile,bench_crossing_cycles,30
gtl_tile,bench_latency_cycles,19
gtl_tile,cell_area_um2,4650.41
gtl_tile,core_area_um2,8346.29
gtl_tile,die_area_um2,8756.4
gtl_tile,excepted_endpoints,0
gtl_tile,exceptions,2
gtl_tile,hold_slack_ns,0.01117
gtl_tile,period_ns,0.8316
gtl_tile,power_mw,7.47395
gtl_tile,setup_slack_ns,0.033621
gtl_tile,synth_cells,26735
gtl_tile,timed_endpoints,25534
gtl_tile,wire_length_um,222642
gtl_top,bench_crossing_cycles,30
gtl_top,bench_stream_end_ns,39943.1
gtl_top,bench_stream_start_ns,14983.1
gtl_top,cell_area_um2,5568.8
gtl_top,core_area_um2,101785
gtl_top,die_area_um2,103340
gtl_top,excepted_endpoints,248
gtl_top,exceptions,6
gtl_top,hold_slack_ns,0.011312
gtl_top,max_delays_ns,10.8316
gtl_top,period_ns,0.8316
gtl_top,power_mw,69.1463
gtl_top,setup_slack_ns,0.019433
gtl_top,synth_cells,21892
gtl_top,timed_endpoints,31804
gtl_top,wire_length_um,626611
