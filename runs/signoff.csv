name,figure,value
ieu,bench_dispatch_to_issue_cycles,3
ieu,bench_issues_per_cycle,8
ieu,cell_area_um2,5792.71
ieu,core_area_um2,84590.2
ieu,die_area_um2,85854.7
ieu,excepted_endpoints,0
ieu,exceptions,2
ieu,hold_slack_ns,0.009021
ieu,period_ns,1.111
ieu,power_mw,109.923
ieu,setup_slack_ns,0.117581
ieu,synth_cells,16854
ieu,timed_endpoints,24406
ieu,wire_length_um,1.17138e+06
ieu_1ghz,bench_dispatch_to_issue_cycles,3
ieu_1ghz,bench_issues_per_cycle,8
ieu_1ghz,cell_area_um2,5792.71
ieu_1ghz,core_area_um2,84590.2
ieu_1ghz,die_area_um2,85854.7
ieu_1ghz,excepted_endpoints,0
ieu_1ghz,exceptions,2
ieu_1ghz,hold_slack_ns,0.009021
ieu_1ghz,period_ns,1
ieu_1ghz,power_mw,122.674
ieu_1ghz,setup_slack_ns,0.006581
ieu_1ghz,synth_cells,16854
ieu_1ghz,timed_endpoints,24406
ieu_1ghz,wire_length_um,1.17138e+06
ieu_lane,bench_dispatch_to_issue_cycles,3
ieu_lane,bench_issues_per_cycle,8
ieu_lane,cell_area_um2,3397.52
ieu_lane,core_area_um2,6417.53
ieu_lane,die_area_um2,6789.38
ieu_lane,excepted_endpoints,0
ieu_lane,exceptions,2
ieu_lane,hold_slack_ns,0.007967
ieu_lane,period_ns,1.111
ieu_lane,power_mw,9.05312
ieu_lane,setup_slack_ns,0.071277
ieu_lane,synth_cells,18684
ieu_lane,timed_endpoints,15182
ieu_lane,wire_length_um,195860
ieu_lane_1ghz,bench_dispatch_to_issue_cycles,3
ieu_lane_1ghz,bench_issues_per_cycle,8
ieu_lane_1ghz,cell_area_um2,3397.52
ieu_lane_1ghz,core_area_um2,6417.53
ieu_lane_1ghz,die_area_um2,6789.38
ieu_lane_1ghz,excepted_endpoints,0
ieu_lane_1ghz,exceptions,2
ieu_lane_1ghz,hold_slack_ns,0.007967
ieu_lane_1ghz,period_ns,1
ieu_lane_1ghz,power_mw,10.0605
ieu_lane_1ghz,setup_slack_ns,0.008687
ieu_lane_1ghz,synth_cells,18684
ieu_lane_1ghz,timed_endpoints,15182
ieu_lane_1ghz,wire_length_um,195860
