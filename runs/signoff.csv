name,figure,value
frx_lane,bench_cycles,35278
frx_lane,bench_lane_gbps,20
frx_lane,cell_area_um2,2262.04
frx_lane,core_area_um2,7850.92
frx_lane,die_area_um2,8276.31
frx_lane,excepted_endpoints,0
frx_lane,exceptions,2
frx_lane,hold_slack_ns,0.011488
frx_lane,period_ns,0.9
frx_lane,power_mw,11.5931
frx_lane,setup_slack_ns,0.030751
frx_lane,synth_cells,12040
frx_lane,timed_endpoints,10624
frx_lane,wire_length_um,72661.2
frx_top,bench_cycles,35278
frx_top,bench_lane_gbps,20
frx_top,cell_area_um2,3971.62
frx_top,core_area_um2,65916.5
frx_top,die_area_um2,67414.5
frx_top,excepted_endpoints,344
frx_top,exceptions,18
frx_top,hold_slack_ns,0.011763
frx_top,max_delays_ns,0.9
frx_top,period_ns,0.9
frx_top,power_mw,68.7361
frx_top,setup_slack_ns,0.02186
frx_top,synth_cells,22495
frx_top,timed_endpoints,21854
frx_top,wire_length_um,244983
