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
gtl_top,cell_area_um2,5417.68
gtl_top,core_area_um2,101785
gtl_top,die_area_um2,103340
gtl_top,excepted_endpoints,248
gtl_top,exceptions,6
gtl_top,hold_slack_ns,0.005396
gtl_top,max_delays_ns,10.8316
gtl_top,period_ns,0.8316
gtl_top,power_mw,72.2333
gtl_top,setup_slack_ns,0.029859
gtl_top,synth_cells,21582
gtl_top,timed_endpoints,31284
gtl_top,wire_length_um,574381
gtl_top_eco,bench_crossing_cycles,30
gtl_top_eco,bench_stream_end_ns,39943.1
gtl_top_eco,bench_stream_start_ns,14983.1
gtl_top_eco,cell_area_um2,5538.15
gtl_top_eco,core_area_um2,101785
gtl_top_eco,die_area_um2,103340
gtl_top_eco,excepted_endpoints,248
gtl_top_eco,exceptions,6
gtl_top_eco,hold_slack_ns,0.00377
gtl_top_eco,max_delays_ns,10.8316
gtl_top_eco,period_ns,0.8316
gtl_top_eco,power_mw,72.6026
gtl_top_eco,setup_slack_ns,0.021144
gtl_top_eco,synth_cells,22137
gtl_top_eco,timed_endpoints,31796
gtl_top_eco,wire_length_um,604167
