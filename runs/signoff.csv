name,figure,value
dfe_lane,bench_lane_samples_per_cycle,1.212
dfe_lane,bench_link_cycles_per_beat,3.3
dfe_lane,bench_link_latency_cycles,4
dfe_lane,cell_area_um2,4617.3
dfe_lane,core_area_um2,7435.1
dfe_lane,die_area_um2,7916.59
dfe_lane,excepted_endpoints,236
dfe_lane,exceptions,10
dfe_lane,hold_slack_ns,0.008332
dfe_lane,max_delays_ns,0.941176
dfe_lane,period_ns,0.941176
dfe_lane,power_mw,11.4378
dfe_lane,setup_slack_ns,0.0348
dfe_lane,synth_cells,25346
dfe_lane,timed_endpoints,27505
dfe_lane,wire_length_um,117656
dfe_top,bench_align_corner_pair_share,0.735
dfe_top,bench_lane_samples_per_cycle,1.212
dfe_top,bench_link_cycles_per_beat,3.3
dfe_top,bench_link_latency_cycles,4
dfe_top,cell_area_um2,9884.02
dfe_top,core_area_um2,159669
dfe_top,die_area_um2,159669
dfe_top,excepted_endpoints,52
dfe_top,exceptions,9
dfe_top,hold_slack_ns,0.008159
dfe_top,max_delays_ns,0.941176
dfe_top,period_ns,0.941176
dfe_top,power_mw,189.81
dfe_top,setup_slack_ns,0.062474
dfe_top,synth_cells,44434
dfe_top,timed_endpoints,54447
dfe_top,wire_length_um,531113
