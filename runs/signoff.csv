name,figure,value
counter_slice,bench_cycles,5870
counter_slice,bench_updates_per_cycle,2
counter_slice,bench_window_end_ns,5909.4
counter_slice,bench_window_start_ns,1544.4
counter_slice,cell_area_um2,3743.36
counter_slice,core_area_um2,17188.2
counter_slice,die_area_um2,17793.7
counter_slice,excepted_endpoints,0
counter_slice,exceptions,3
counter_slice,hold_slack_ns,0.003175
counter_slice,period_ns,0.969697
counter_slice,power_mw,39.3231
counter_slice,setup_slack_ns,0.010106
counter_slice,synth_cells,19755
counter_slice,timed_endpoints,34053
counter_slice,wire_length_um,230561
