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
