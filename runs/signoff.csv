name,figure,value
ebe_lane,bench_alternating_ceiling_per_kcycle,562
ebe_lane,bench_alternating_crossings_per_kcycle,530
ebe_lane,bench_crossings_per_kcycle,924
ebe_lane,bench_cycles,14148
ebe_lane,bench_handoff_bound_per_kcycle,795
ebe_lane,bench_handoff_crossings_per_kcycle,759
ebe_lane,cell_area_um2,5519.11
ebe_lane,core_area_um2,13817.7
ebe_lane,die_area_um2,14360.9
ebe_lane,excepted_endpoints,0
ebe_lane,exceptions,1
ebe_lane,hold_slack_ns,0.00798
ebe_lane,period_ns,0.66667
ebe_lane,power_mw,64.3542
ebe_lane,setup_slack_ns,0.010083
ebe_lane,synth_cells,29231
ebe_lane,timed_endpoints,39759
ebe_lane,wire_length_um,196078
ebe_lane_1600,bench_alternating_ceiling_per_kcycle,562
ebe_lane_1600,bench_alternating_crossings_per_kcycle,530
ebe_lane_1600,bench_crossings_per_kcycle,924
ebe_lane_1600,bench_cycles,14148
ebe_lane_1600,bench_handoff_bound_per_kcycle,795
ebe_lane_1600,bench_handoff_crossings_per_kcycle,759
ebe_lane_1600,cell_area_um2,5511.84
ebe_lane_1600,core_area_um2,13817.7
ebe_lane_1600,die_area_um2,14360.9
ebe_lane_1600,excepted_endpoints,0
ebe_lane_1600,exceptions,1
ebe_lane_1600,hold_slack_ns,0.004868
ebe_lane_1600,period_ns,0.625
ebe_lane_1600,power_mw,68.5623
ebe_lane_1600,setup_slack_ns,0.0109
ebe_lane_1600,synth_cells,30081
ebe_lane_1600,timed_endpoints,39759
ebe_lane_1600,wire_length_um,189154
ebe_top,bench_alternating_ceiling_per_kcycle,507
ebe_top,bench_alternating_crossings_per_kcycle,375
ebe_top,bench_crossings_per_kcycle,908
ebe_top,bench_cycles,34530
ebe_top,cell_area_um2,7636.92
ebe_top,core_area_um2,142804
ebe_top,die_area_um2,144768
ebe_top,excepted_endpoints,33458
ebe_top,exceptions,17
ebe_top,hold_slack_ns,0.007055
ebe_top,max_delays_ns,10.6667
ebe_top,period_ns,0.66667
ebe_top,power_mw,526.506
ebe_top,setup_slack_ns,0.012889
ebe_top,synth_cells,22634
ebe_top,timed_endpoints,56782
ebe_top,wire_length_um,379057
ebe_top_1600,bench_alternating_ceiling_per_kcycle,507
ebe_top_1600,bench_alternating_crossings_per_kcycle,375
ebe_top_1600,bench_crossings_per_kcycle,908
ebe_top_1600,bench_cycles,34520
ebe_top_1600,cell_area_um2,7892.91
ebe_top_1600,core_area_um2,142804
ebe_top_1600,die_area_um2,144768
ebe_top_1600,excepted_endpoints,33458
ebe_top_1600,exceptions,17
ebe_top_1600,hold_slack_ns,0.00369
ebe_top_1600,max_delays_ns,10.625
ebe_top_1600,period_ns,0.625
ebe_top_1600,power_mw,561.249
ebe_top_1600,setup_slack_ns,0.02422
ebe_top_1600,synth_cells,22594
ebe_top_1600,timed_endpoints,56782
ebe_top_1600,wire_length_um,381506
