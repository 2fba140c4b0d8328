name,figure,value
lme_slice,bench_bulk_writes_per_kcycle,363
lme_slice,bench_cycles,7936
lme_slice,bench_lanes,1
lme_slice,bench_lookups_per_kcycle,3000
lme_slice,bench_random_lookups_per_kcycle,2454
lme_slice,cell_area_um2,13347.5
lme_slice,core_area_um2,40074
lme_slice,die_area_um2,40721.9
lme_slice,excepted_endpoints,0
lme_slice,exceptions,3
lme_slice,hold_slack_ns,0.011612
lme_slice,period_ns,0.909
lme_slice,power_mw,69.3279
lme_slice,setup_slack_ns,0.035721
lme_slice,synth_cells,60690
lme_slice,timed_endpoints,80280
lme_slice,wire_length_um,817823
lme_slice_eco,bench_bulk_writes_per_kcycle,363
lme_slice_eco,bench_cycles,7936
lme_slice_eco,bench_lanes,1
lme_slice_eco,bench_lookups_per_kcycle,3000
lme_slice_eco,bench_random_lookups_per_kcycle,2454
lme_slice_eco,cell_area_um2,13347.5
lme_slice_eco,core_area_um2,40074
lme_slice_eco,die_area_um2,40721.9
lme_slice_eco,excepted_endpoints,0
lme_slice_eco,exceptions,3
lme_slice_eco,hold_slack_ns,0.012611
lme_slice_eco,period_ns,0.909
lme_slice_eco,power_mw,69.5927
lme_slice_eco,setup_slack_ns,0.034295
lme_slice_eco,synth_cells,60690
lme_slice_eco,timed_endpoints,80280
lme_slice_eco,wire_length_um,817823
lme_top,bench_bulk_writes_per_kcycle,363
lme_top,bench_cycles,7936
lme_top,bench_lanes,1
lme_top,bench_lookups_per_kcycle,3000
lme_top,bench_random_lookups_per_kcycle,2454
lme_top,cell_area_um2,11572.1
lme_top,core_area_um2,51408.1
lme_top,die_area_um2,311369
lme_top,excepted_endpoints,8938
lme_top,exceptions,15
lme_top,hold_slack_ns,0.011802
lme_top,lookups_per_lane_kcycle,3000
lme_top,max_delays_ns,17.727
lme_top,period_ns,0.909
lme_top,power_mw,429.408
lme_top,setup_slack_ns,0.068799
lme_top,synth_cells,44852
lme_top,timed_endpoints,68786
lme_top,wire_length_um,1.24846e+06
lme_top_eco,bench_bulk_writes_per_kcycle,363
lme_top_eco,bench_cycles,7936
lme_top_eco,bench_lanes,1
lme_top_eco,bench_lookups_per_kcycle,3000
lme_top_eco,bench_random_lookups_per_kcycle,2454
lme_top_eco,cell_area_um2,11572.1
lme_top_eco,core_area_um2,51408.1
lme_top_eco,die_area_um2,311369
lme_top_eco,excepted_endpoints,8938
lme_top_eco,exceptions,15
lme_top_eco,hold_slack_ns,0.013451
lme_top_eco,lookups_per_lane_kcycle,3000
lme_top_eco,max_delays_ns,17.727
lme_top_eco,period_ns,0.909
lme_top_eco,power_mw,431.299
lme_top_eco,setup_slack_ns,0.04309
lme_top_eco,synth_cells,44852
lme_top_eco,timed_endpoints,68786
lme_top_eco,wire_length_um,1.24846e+06
