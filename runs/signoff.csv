name,figure,value
dateline_lane,bench_latency_cycles,11
dateline_lane,cell_area_um2,3561.51
dateline_lane,core_area_um2,17249.7
dateline_lane,die_area_um2,17822.1
dateline_lane,excepted_endpoints,0
dateline_lane,exceptions,1
dateline_lane,hold_slack_ns,0.002791
dateline_lane,period_ns,0.9375
dateline_lane,power_mw,67.7512
dateline_lane,setup_slack_ns,0.019792
dateline_lane,synth_cells,15896
dateline_lane,timed_endpoints,20308
dateline_lane,wire_length_um,202511
dateline_top,bench_gsymbols_per_s,6.3966
dateline_top,bench_window_end_ns,21043.1
dateline_top,bench_window_start_ns,14544.6
dateline_top,cell_area_um2,8353.32
dateline_top,core_area_um2,140056
dateline_top,die_area_um2,142400
dateline_top,excepted_endpoints,0
dateline_top,exceptions,1
dateline_top,hold_slack_ns,0.003928
dateline_top,period_ns,0.9375
dateline_top,power_mw,425.443
dateline_top,setup_slack_ns,0.001835
dateline_top,synth_cells,28595
dateline_top,timed_endpoints,63820
dateline_top,wire_length_um,858898
