name,figure,value
ebe_lane,bench_alternating_ceiling_per_kcycle,562
ebe_lane,bench_alternating_crossings_per_kcycle,530
ebe_lane,bench_crossings_per_kcycle,924
ebe_lane,bench_cycles,14149
ebe_lane,cell_area_um2,5490.62
ebe_lane,core_area_um2,13817.7
ebe_lane,die_area_um2,14360.9
ebe_lane,excepted_endpoints,0
ebe_lane,exceptions,2
ebe_lane,hold_slack_ns,0.007661
ebe_lane,period_ns,0.66667
ebe_lane,power_mw,64.3186
ebe_lane,setup_slack_ns,0.025672
ebe_lane,synth_cells,30021
ebe_lane,timed_endpoints,31978
ebe_lane,wire_length_um,193298
