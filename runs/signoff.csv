name,figure,value
bas_lane,bench_frame_cycles,256
bas_lane,bench_traffic_end_ns,9787
bas_lane,bench_traffic_start_ns,5419
bas_lane,cell_area_um2,2182
bas_lane,core_area_um2,4483.44
bas_lane,die_area_um2,4795.86
bas_lane,excepted_endpoints,604
bas_lane,exceptions,14
bas_lane,hold_slack_ns,0.006835
bas_lane,max_delays_ns,1.5
bas_lane,period_ns,1
bas_lane,power_mw,16.8865
bas_lane,setup_slack_ns,-0.008683
bas_lane,synth_cells,12013
bas_lane,timed_endpoints,11622
bas_lane,wire_length_um,78228.6
