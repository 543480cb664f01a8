name,figure,value
counter_engine,bench_cycles,5870
counter_engine,bench_updates_per_cycle,2
counter_engine,bench_window_end_ns,5909.4
counter_engine,bench_window_start_ns,1544.4
counter_engine,cell_area_um2,10672.9
counter_engine,core_area_um2,221985
counter_engine,die_area_um2,228445
counter_engine,excepted_endpoints,720
counter_engine,exceptions,18
counter_engine,hold_slack_ns,-0.015106
counter_engine,max_delays_ns,0.969697
counter_engine,period_ns,6.4
counter_engine,power_mw,328.55
counter_engine,setup_slack_ns,-0.002483
counter_engine,synth_cells,33650
counter_engine,timed_endpoints,78263
counter_engine,wire_length_um,1.69808e+06
counter_slice,bench_cycles,5870
counter_slice,bench_updates_per_cycle,2
counter_slice,bench_window_end_ns,5909.4
counter_slice,bench_window_start_ns,1544.4
counter_slice,cell_area_um2,3744.07
counter_slice,core_area_um2,17188.2
counter_slice,die_area_um2,17793.7
counter_slice,excepted_endpoints,0
counter_slice,exceptions,3
counter_slice,hold_slack_ns,0.003401
counter_slice,period_ns,0.969697
counter_slice,power_mw,39.3235
counter_slice,setup_slack_ns,0.010183
counter_slice,synth_cells,19755
counter_slice,timed_endpoints,34053
counter_slice,wire_length_um,230614
