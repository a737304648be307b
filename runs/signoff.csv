name,figure,value
hrw_lane,bench_lane_gbps,224.9
hrw_lane,cell_area_um2,7118.25
hrw_lane,core_area_um2,21425.6
hrw_lane,die_area_um2,22710
hrw_lane,excepted_endpoints,0
hrw_lane,exceptions,6
hrw_lane,hold_slack_ns,0.009895
hrw_lane,period_ns,1
hrw_lane,power_mw,27.1514
hrw_lane,setup_slack_ns,0.071589
hrw_lane,synth_cells,31255
hrw_lane,timed_endpoints,78276
hrw_lane,wire_length_um,386353
hrw_lane_eco,bench_lane_gbps,233.8
hrw_lane_eco,cell_area_um2,7118.25
hrw_lane_eco,core_area_um2,21425.6
hrw_lane_eco,die_area_um2,22710
hrw_lane_eco,excepted_endpoints,0
hrw_lane_eco,exceptions,6
hrw_lane_eco,hold_slack_ns,0.009895
hrw_lane_eco,period_ns,0.9615
hrw_lane_eco,power_mw,27.8329
hrw_lane_eco,setup_slack_ns,0.056189
hrw_lane_eco,synth_cells,31255
hrw_lane_eco,timed_endpoints,78276
hrw_lane_eco,wire_length_um,386353
hrw_rules,bench_lane_gbps,224.9
hrw_rules,cell_area_um2,2519.47
hrw_rules,core_area_um2,20928.2
hrw_rules,die_area_um2,22509.7
hrw_rules,excepted_endpoints,0
hrw_rules,exceptions,6
hrw_rules,hold_slack_ns,0.011974
hrw_rules,period_ns,1
hrw_rules,power_mw,48.0536
hrw_rules,setup_slack_ns,0.041876
hrw_rules,synth_cells,12194
hrw_rules,timed_endpoints,29025
hrw_rules,wire_length_um,575406
hrw_rules_eco,bench_lane_gbps,233.8
hrw_rules_eco,cell_area_um2,2519.47
hrw_rules_eco,core_area_um2,20928.2
hrw_rules_eco,die_area_um2,22509.7
hrw_rules_eco,excepted_endpoints,0
hrw_rules_eco,exceptions,6
hrw_rules_eco,hold_slack_ns,0.011974
hrw_rules_eco,period_ns,0.9615
hrw_rules_eco,power_mw,49.1078
hrw_rules_eco,setup_slack_ns,0.026476
hrw_rules_eco,synth_cells,12194
hrw_rules_eco,timed_endpoints,29025
hrw_rules_eco,wire_length_um,575406
hrw_top,bench_lane_gbps,224.9
hrw_top,cell_area_um2,7324.9
hrw_top,core_area_um2,137923
hrw_top,die_area_um2,141205
hrw_top,excepted_endpoints,1386
hrw_top,exceptions,10
hrw_top,hold_slack_ns,0.010024
hrw_top,max_delays_ns,1
hrw_top,period_ns,1
hrw_top,power_mw,169.299
hrw_top,setup_slack_ns,0.056879
hrw_top,synth_cells,29519
hrw_top,timed_endpoints,73371
hrw_top,wire_length_um,569720
hrw_top_eco,bench_lane_gbps,233.8
hrw_top_eco,cell_area_um2,7324.9
hrw_top_eco,core_area_um2,137923
hrw_top_eco,die_area_um2,141205
hrw_top_eco,excepted_endpoints,1386
hrw_top_eco,exceptions,10
hrw_top_eco,hold_slack_ns,0.010024
hrw_top_eco,max_delays_ns,1
hrw_top_eco,period_ns,0.9615
hrw_top_eco,power_mw,173.481
hrw_top_eco,setup_slack_ns,0.037629
hrw_top_eco,synth_cells,29519
hrw_top_eco,timed_endpoints,73371
hrw_top_eco,wire_length_um,569720
