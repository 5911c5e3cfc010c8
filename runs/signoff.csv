name,figure,value
gtl_tile,bench_crossing_cycles,30
gtl_tile,bench_latency_cycles,19
gtl_tile,cell_area_um2,4689.6
gtl_tile,core_area_um2,8346.29
gtl_tile,die_area_um2,8756.4
gtl_tile,excepted_endpoints,0
gtl_tile,exceptions,2
gtl_tile,hold_slack_ns,0.010575
gtl_tile,period_ns,0.8316
gtl_tile,power_mw,7.46129
gtl_tile,setup_slack_ns,0.027407
gtl_tile,synth_cells,26735
gtl_tile,timed_endpoints,25534
gtl_tile,wire_length_um,225394
gtl_tile_fix,bench_crossing_cycles,30
gtl_tile_fix,bench_latency_cycles,19
gtl_tile_fix,cell_area_um2,4689.6
gtl_tile_fix,core_area_um2,8346.29
gtl_tile_fix,die_area_um2,8756.4
gtl_tile_fix,excepted_endpoints,0
gtl_tile_fix,exceptions,2
gtl_tile_fix,hold_slack_ns,0.010575
gtl_tile_fix,period_ns,0.8316
gtl_tile_fix,power_mw,7.4613
gtl_tile_fix,setup_slack_ns,0.027207
gtl_tile_fix,synth_cells,26735
gtl_tile_fix,timed_endpoints,25534
gtl_tile_fix,wire_length_um,225413
gtl_top,bench_crossing_cycles,30
gtl_top,bench_stream_end_ns,39943.1
gtl_top,bench_stream_start_ns,14983.1
gtl_top,cell_area_um2,5664.71
gtl_top,core_area_um2,101785
gtl_top,die_area_um2,103340
gtl_top,excepted_endpoints,124
gtl_top,exceptions,6
gtl_top,hold_slack_ns,0.009908
gtl_top,max_delays_ns,10.8316
gtl_top,period_ns,0.8316
gtl_top,power_mw,68.6156
gtl_top,setup_slack_ns,0.022015
gtl_top,synth_cells,22479
gtl_top,timed_endpoints,31876
gtl_top,wire_length_um,615036
gtl_top_4x2,bench_crossing_cycles,30
gtl_top_4x2,bench_stream_end_ns,39943.1
gtl_top_4x2,bench_stream_start_ns,14983.1
gtl_top_4x2,cell_area_um2,5895.96
gtl_top_4x2,core_area_um2,103464
gtl_top_4x2,die_area_um2,104884
gtl_top_4x2,excepted_endpoints,124
gtl_top_4x2,exceptions,6
gtl_top_4x2,hold_slack_ns,0.006272
gtl_top_4x2,max_delays_ns,10.8316
gtl_top_4x2,period_ns,0.8316
gtl_top_4x2,power_mw,76.1085
gtl_top_4x2,setup_slack_ns,0.024525
gtl_top_4x2,synth_cells,22479
gtl_top_4x2,timed_endpoints,31876
gtl_top_4x2,wire_length_um,749066
