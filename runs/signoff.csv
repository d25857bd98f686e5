name,figure,value
bas_lane,bench_frame_cycles,256
bas_lane,bench_traffic_end_ns,9787
bas_lane,bench_traffic_start_ns,5419
bas_lane,cell_area_um2,2149.14
bas_lane,core_area_um2,5120.79
bas_lane,die_area_um2,5454.38
bas_lane,excepted_endpoints,604
bas_lane,exceptions,14
bas_lane,hold_slack_ns,0.013001
bas_lane,max_delays_ns,1.5
bas_lane,period_ns,1
bas_lane,power_mw,7.40276
bas_lane,setup_slack_ns,0.011773
bas_lane,synth_cells,11726
bas_lane,timed_endpoints,11634
bas_lane,wire_length_um,73174.7
bas_top,bench_frame_cycles,256
bas_top,bench_traffic_end_ns,9787
bas_top,bench_traffic_start_ns,5419
bas_top,cell_area_um2,4003.83
bas_top,core_area_um2,116983
bas_top,die_area_um2,118625
bas_top,excepted_endpoints,3906
bas_top,exceptions,20
bas_top,hold_slack_ns,0.008852
bas_top,max_delays_ns,1.8
bas_top,period_ns,1
bas_top,power_mw,103.486
bas_top,setup_slack_ns,0.01249
bas_top,synth_cells,20413
bas_top,timed_endpoints,24079
bas_top,wire_length_um,342240
