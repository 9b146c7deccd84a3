name,figure,value
frx_lane,bench_cycles,35278
frx_lane,bench_lane_gbps,20
frx_lane,cell_area_um2,2264.61
frx_lane,core_area_um2,7850.92
frx_lane,die_area_um2,8276.31
frx_lane,excepted_endpoints,0
frx_lane,exceptions,2
frx_lane,hold_slack_ns,0.011163
frx_lane,period_ns,0.9
frx_lane,power_mw,11.5759
frx_lane,setup_slack_ns,0.027186
frx_lane,synth_cells,12015
frx_lane,timed_endpoints,10620
frx_lane,wire_length_um,73473.3
frx_top,bench_cycles,35278
frx_top,bench_lane_gbps,20
frx_top,cell_area_um2,3999.18
frx_top,core_area_um2,65916.5
frx_top,die_area_um2,67414.5
frx_top,excepted_endpoints,344
frx_top,exceptions,18
frx_top,hold_slack_ns,0.012859
frx_top,max_delays_ns,0.9
frx_top,period_ns,0.9
frx_top,power_mw,68.6478
frx_top,setup_slack_ns,0.005612
frx_top,synth_cells,22504
frx_top,timed_endpoints,21830
frx_top,wire_length_um,244762
