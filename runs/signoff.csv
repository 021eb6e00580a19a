name,figure,value
ieu,bench_dispatch_to_issue_cycles,3
ieu,bench_issues_per_cycle,8
ieu,cell_area_um2,5521.43
ieu,core_area_um2,84590.2
ieu,die_area_um2,85854.7
ieu,excepted_endpoints,0
ieu,exceptions,1
ieu,hold_slack_ns,0.007988
ieu,period_ns,1.111
ieu,power_mw,106.314
ieu,setup_slack_ns,0.112923
ieu,synth_cells,16887
ieu,timed_endpoints,28259
ieu,wire_length_um,1.09143e+06
ieu_1ghz,bench_dispatch_to_issue_cycles,3
ieu_1ghz,bench_issues_per_cycle,8
ieu_1ghz,cell_area_um2,5521.43
ieu_1ghz,core_area_um2,84590.2
ieu_1ghz,die_area_um2,85854.7
ieu_1ghz,excepted_endpoints,0
ieu_1ghz,exceptions,1
ieu_1ghz,hold_slack_ns,0.007988
ieu_1ghz,period_ns,1
ieu_1ghz,power_mw,118.664
ieu_1ghz,setup_slack_ns,0.001923
ieu_1ghz,synth_cells,16887
ieu_1ghz,timed_endpoints,28259
ieu_1ghz,wire_length_um,1.09143e+06
ieu_lane,bench_dispatch_to_issue_cycles,3
ieu_lane,bench_issues_per_cycle,8
ieu_lane,cell_area_um2,3490.54
ieu_lane,core_area_um2,6417.53
ieu_lane,die_area_um2,6789.38
ieu_lane,excepted_endpoints,0
ieu_lane,exceptions,1
ieu_lane,hold_slack_ns,0.004949
ieu_lane,period_ns,1.111
ieu_lane,power_mw,8.75847
ieu_lane,setup_slack_ns,0.076291
ieu_lane,synth_cells,18684
ieu_lane,timed_endpoints,18920
ieu_lane,wire_length_um,193011
ieu_lane_1ghz,bench_dispatch_to_issue_cycles,3
ieu_lane_1ghz,bench_issues_per_cycle,8
ieu_lane_1ghz,cell_area_um2,3490.54
ieu_lane_1ghz,core_area_um2,6417.53
ieu_lane_1ghz,die_area_um2,6789.38
ieu_lane_1ghz,excepted_endpoints,0
ieu_lane_1ghz,exceptions,1
ieu_lane_1ghz,hold_slack_ns,0.004949
ieu_lane_1ghz,period_ns,1
ieu_lane_1ghz,power_mw,9.73179
ieu_lane_1ghz,setup_slack_ns,0.025206
ieu_lane_1ghz,synth_cells,18684
ieu_lane_1ghz,timed_endpoints,18920
ieu_lane_1ghz,wire_length_um,193011
