name,figure,value
gtl_tile,bench_crossing_cycles,30
gtl_tile,bench_latency_cycles,19
gtl_tile,cell_area_um2,4806.3
gtl_tile,core_area_um2,8346.29
gtl_tile,die_area_um2,8756.4
gtl_tile,excepted_endpoints,0
gtl_tile,exceptions,2
gtl_tile,hold_slack_ns,0.006243
gtl_tile,period_ns,0.8316
gtl_tile,power_mw,7.85686
gtl_tile,setup_slack_ns,0.029264
gtl_tile,synth_cells,26735
gtl_tile,timed_endpoints,25534
gtl_tile,wire_length_um,214440
