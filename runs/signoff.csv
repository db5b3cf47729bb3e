name,figure,value
rpb_slice,bench_cycles,4493
rpb_slice,bench_gbps,136
rpb_slice,bench_log_dropped,0
rpb_slice,bench_log_records,0
rpb_slice,bench_replay_checks,97
rpb_slice,bench_replay_latency_max,7
rpb_slice,bench_replay_latency_min,6
rpb_slice,bench_reset_to_accept,199
rpb_slice,bench_same_cycle_done,4
rpb_slice,bench_storm_records_read,256
rpb_slice,bench_timeout_boundary,-1
rpb_slice,cell_area_um2,4182.29
rpb_slice,core_area_um2,16309.6
rpb_slice,die_area_um2,16877.3
rpb_slice,excepted_endpoints,0
rpb_slice,exceptions,2
rpb_slice,hold_slack_ns,0.003156
rpb_slice,period_ns,0.941
rpb_slice,power_mw,47.0243
rpb_slice,setup_slack_ns,0.018985
rpb_slice,synth_cells,22452
rpb_slice,timed_endpoints,24200
rpb_slice,wire_length_um,209352
rpb_slice_eco,bench_cycles,14334
rpb_slice_eco,bench_gbps,136
rpb_slice_eco,bench_gbps_rev_b,134.61
rpb_slice_eco,bench_log_dropped,0
rpb_slice_eco,bench_log_records,0
rpb_slice_eco,bench_replay_checks,97
rpb_slice_eco,bench_replay_latency_max,7
rpb_slice_eco,bench_replay_latency_min,6
rpb_slice_eco,bench_reset_to_accept,199
rpb_slice_eco,bench_same_cycle_done,4
rpb_slice_eco,bench_share_rev_b_pct,0.54
rpb_slice_eco,bench_storm_records_read,256
rpb_slice_eco,bench_timeout_boundary,-1
rpb_slice_eco,cell_area_um2,4182.29
rpb_slice_eco,core_area_um2,16309.6
rpb_slice_eco,die_area_um2,16877.3
rpb_slice_eco,eco_cells_added_and_moved,0
rpb_slice_eco,excepted_endpoints,0
rpb_slice_eco,exceptions,2
rpb_slice_eco,hold_slack_ns,0.003343
rpb_slice_eco,period_ns,0.941
rpb_slice_eco,power_mw,47.1213
rpb_slice_eco,setup_slack_ns,0.018961
rpb_slice_eco,synth_cells,22567
rpb_slice_eco,timed_endpoints,24200
rpb_slice_eco,wire_length_um,209569
rpb_top,bench_cycles,4493
rpb_top,bench_gbps,136
rpb_top,bench_log_dropped,0
rpb_top,bench_log_records,0
rpb_top,bench_replay_checks,97
rpb_top,bench_replay_latency_max,7
rpb_top,bench_replay_latency_min,6
rpb_top,bench_reset_to_accept,199
rpb_top,bench_same_cycle_done,4
rpb_top,bench_storm_records_read,256
rpb_top,bench_timeout_boundary,-1
rpb_top,cell_area_um2,4418.02
rpb_top,core_area_um2,106259
rpb_top,die_area_um2,107507
rpb_top,excepted_endpoints,448
rpb_top,exceptions,17
rpb_top,hold_slack_ns,0.008014
rpb_top,max_delays_ns,10.941
rpb_top,period_ns,0.941
rpb_top,power_mw,215.123
rpb_top,setup_slack_ns,0.061042
rpb_top,synth_cells,17861
rpb_top,timed_endpoints,34293
rpb_top,wire_length_um,338676
rpb_top_eco,bench_cycles,14334
rpb_top_eco,bench_gbps,136
rpb_top_eco,bench_gbps_rev_b,134.61
rpb_top_eco,bench_log_dropped,0
rpb_top_eco,bench_log_records,0
rpb_top_eco,bench_replay_checks,97
rpb_top_eco,bench_replay_latency_max,7
rpb_top_eco,bench_replay_latency_min,6
rpb_top_eco,bench_reset_to_accept,199
rpb_top_eco,bench_same_cycle_done,4
rpb_top_eco,bench_share_rev_b_pct,0.54
rpb_top_eco,bench_storm_records_read,256
rpb_top_eco,bench_timeout_boundary,-1
rpb_top_eco,cell_area_um2,4418.02
rpb_top_eco,core_area_um2,106259
rpb_top_eco,die_area_um2,107507
rpb_top_eco,excepted_endpoints,448
rpb_top_eco,exceptions,17
rpb_top_eco,hold_slack_ns,0.008014
rpb_top_eco,max_delays_ns,10.941
rpb_top_eco,period_ns,0.941
rpb_top_eco,power_mw,215.321
rpb_top_eco,setup_slack_ns,0.061042
rpb_top_eco,synth_cells,17861
rpb_top_eco,timed_endpoints,34293
rpb_top_eco,wire_length_um,338676
