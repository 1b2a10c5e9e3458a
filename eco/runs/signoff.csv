name,figure,value
ebe_lane,bench_alternating_ceiling_per_kcycle,562
ebe_lane,bench_alternating_crossings_per_kcycle,530
ebe_lane,bench_crossings_per_kcycle,924
ebe_lane,bench_cycles,14152
ebe_lane,bench_handoff_bound_per_kcycle,795
ebe_lane,bench_handoff_crossings_per_kcycle,759
ebe_lane,cell_area_um2,5547.02
ebe_lane,cells_changed,150
ebe_lane,core_area_um2,13817.7
ebe_lane,die_area_um2,14360.9
ebe_lane,excepted_endpoints,0
ebe_lane,exceptions,1
ebe_lane,hold_slack_ns,0.008459
ebe_lane,period_ns,0.66667
ebe_lane,power_mw,64.4765
ebe_lane,setup_slack_ns,0.007504
ebe_lane,synth_cells,30091
ebe_lane,timed_endpoints,39904
ebe_lane,wire_length_um,199437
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
ebe_top,power_mw,526.196
ebe_top,setup_slack_ns,0.01289
ebe_top,synth_cells,22634
ebe_top,timed_endpoints,56782
ebe_top,wire_length_um,379057
