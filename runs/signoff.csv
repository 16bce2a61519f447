name,figure,value
cfe_log,bench_alias_burst_updates,312
cfe_log,bench_bank_burst_updates_per_kcycle,500
cfe_log,bench_burst_updates,295
cfe_log,bench_burst_updates_per_kcycle,500
cfe_log,bench_cycles,8178
cfe_log,bench_deep_bank6_burst_updates,291
cfe_log,bench_deep_burst_updates,292
cfe_log,bench_deep_burst_updates_per_kcycle,500
cfe_log,bench_end_to_end_worst_cycles,14
cfe_log,bench_fill_updates_per_kcycle,500
cfe_log,bench_lane_marker_conflict_cycles,116
cfe_log,bench_lane_marker_records_per_kcycle,482
cfe_log,bench_lane_slots_per_kcycle,314
cfe_log,bench_lane_slots_per_kcycle_min,252
cfe_log,bench_lap_slot_15_after_reuse,3
cfe_log,bench_lap_slot_15_markers,13
cfe_log,bench_lap_slot_15_records,3
cfe_log,bench_lone_backlog_worst_cycles,48
cfe_log,bench_reader_records_per_kcycle,63
cfe_log,bench_reader_records_per_kcycle_min,58
cfe_log,bench_records,2478
cfe_log,bench_resync_markers,64
cfe_log,bench_superseded_output_worst_cycles,11
cfe_log,bench_updates_per_kcycle,500
cfe_log,cell_area_um2,7637.81
cfe_log,core_area_um2,115247
cfe_log,die_area_um2,116983
cfe_log,excepted_endpoints,0
cfe_log,exceptions,2
cfe_log,hold_slack_ns,0.011003
cfe_log,period_ns,0.694
cfe_log,power_mw,359.714
cfe_log,setup_slack_ns,0.008916
cfe_log,synth_cells,31500
cfe_log,timed_endpoints,42240
cfe_log,wire_length_um,1.78256e+06
cfe_reader,bench_alias_burst_updates,532
cfe_reader,bench_alias_burst_updates_per_kcycle,500
cfe_reader,bench_at_head_spaced_worst_cycles,29
cfe_reader,bench_bank_burst_updates_per_kcycle,500
cfe_reader,bench_bound_burst_misses,200
cfe_reader,bench_bound_burst_updates_per_kcycle,501
cfe_reader,bench_bound_burst_writes,292
cfe_reader,bench_burst_updates,295
cfe_reader,bench_burst_updates_per_kcycle,500
cfe_reader,bench_cycles,8178
cfe_reader,bench_cycles_at_head,2971
cfe_reader,bench_cycles_bypass,3531
cfe_reader,bench_cycles_lane_marker,13361
cfe_reader,bench_cycles_marker_wrap,5014
cfe_reader,bench_cycles_output_hold,547
cfe_reader,bench_cycles_output_rate,2938
cfe_reader,bench_cycles_output_skip,693
cfe_reader,bench_cycles_reset,5780
cfe_reader,bench_cycles_shift_start,1973
cfe_reader,bench_cycles_skip_rate,5813
cfe_reader,bench_deep_bank6_burst_updates,291
cfe_reader,bench_deep_burst_updates,292
cfe_reader,bench_deep_burst_updates_per_kcycle,500
cfe_reader,bench_end_to_end_worst_cycles,14
cfe_reader,bench_fill_updates_per_kcycle,500
cfe_reader,bench_lane_marker_conflict_cycles,116
cfe_reader,bench_lane_marker_records_per_kcycle,482
cfe_reader,bench_lane_pair_records_min,16
cfe_reader,bench_lane_pair_windows,8
cfe_reader,bench_lane_slots_per_kcycle,306
cfe_reader,bench_lane_slots_per_kcycle_min,181
cfe_reader,bench_lap_slot_15_after_reuse,1
cfe_reader,bench_lap_slot_15_markers,15
cfe_reader,bench_lap_slot_15_records,1
cfe_reader,bench_lone_backlog_worst_cycles,48
cfe_reader,bench_output_rate_idle_cycles,0
cfe_reader,bench_output_rate_window_cycles,2001
cfe_reader,bench_output_skip_late_probes,0
cfe_reader,bench_output_skip_worst_cycles,14
cfe_reader,bench_reader_records_per_kcycle,99
cfe_reader,bench_reader_records_per_kcycle_min,92
cfe_reader,bench_records,4093
cfe_reader,bench_resync_markers,64
cfe_reader,bench_skip_rate_record_cycles,1812
cfe_reader,bench_superseded_output_worst_cycles,13
cfe_reader,bench_two_lane_lane_records_min,32
cfe_reader,bench_two_lane_records_per_kcycle,1000
cfe_reader,bench_two_lane_records_per_kcycle_min,1000
cfe_reader,bench_two_lane_subscriber_records_min,16
cfe_reader,bench_two_lane_windows_min,29
cfe_reader,bench_updates_per_kcycle,500
cfe_reader,cell_area_um2,7551.07
cfe_reader,core_area_um2,19525.4
cfe_reader,die_area_um2,20184.8
cfe_reader,excepted_endpoints,0
cfe_reader,exceptions,2
cfe_reader,hold_slack_ns,0.005259
cfe_reader,period_ns,0.694
cfe_reader,power_mw,43.8057
cfe_reader,setup_slack_ns,0.002935
cfe_reader,synth_cells,29159
cfe_reader,timed_endpoints,53180
cfe_reader,wire_length_um,351418
cfe_reader_eco,bench_alias_burst_updates,532
cfe_reader_eco,bench_alias_burst_updates_per_kcycle,500
cfe_reader_eco,bench_at_head_spaced_worst_cycles,29
cfe_reader_eco,bench_bank_burst_updates_per_kcycle,500
cfe_reader_eco,bench_bound_burst_misses,200
cfe_reader_eco,bench_bound_burst_updates_per_kcycle,501
cfe_reader_eco,bench_bound_burst_writes,292
cfe_reader_eco,bench_burst_updates,295
cfe_reader_eco,bench_burst_updates_per_kcycle,500
cfe_reader_eco,bench_cycles,8178
cfe_reader_eco,bench_cycles_at_head,2971
cfe_reader_eco,bench_cycles_bypass,3531
cfe_reader_eco,bench_cycles_lane_marker,13361
cfe_reader_eco,bench_cycles_marker_wrap,5014
cfe_reader_eco,bench_cycles_output_hold,547
cfe_reader_eco,bench_cycles_output_rate,2938
cfe_reader_eco,bench_cycles_output_skip,693
cfe_reader_eco,bench_cycles_reset,5780
cfe_reader_eco,bench_cycles_shift_start,1973
cfe_reader_eco,bench_cycles_skip_rate,5813
cfe_reader_eco,bench_deep_bank6_burst_updates,291
cfe_reader_eco,bench_deep_burst_updates,292
cfe_reader_eco,bench_deep_burst_updates_per_kcycle,500
cfe_reader_eco,bench_end_to_end_worst_cycles,14
cfe_reader_eco,bench_fill_updates_per_kcycle,500
cfe_reader_eco,bench_lane_marker_conflict_cycles,116
cfe_reader_eco,bench_lane_marker_records_per_kcycle,482
cfe_reader_eco,bench_lane_pair_records_min,16
cfe_reader_eco,bench_lane_pair_windows,8
cfe_reader_eco,bench_lane_slots_per_kcycle,306
cfe_reader_eco,bench_lane_slots_per_kcycle_min,181
cfe_reader_eco,bench_lap_slot_15_after_reuse,1
cfe_reader_eco,bench_lap_slot_15_markers,15
cfe_reader_eco,bench_lap_slot_15_records,1
cfe_reader_eco,bench_lone_backlog_worst_cycles,48
cfe_reader_eco,bench_output_rate_idle_cycles,0
cfe_reader_eco,bench_output_rate_window_cycles,2001
cfe_reader_eco,bench_output_skip_late_probes,0
cfe_reader_eco,bench_output_skip_worst_cycles,14
cfe_reader_eco,bench_reader_records_per_kcycle,99
cfe_reader_eco,bench_reader_records_per_kcycle_min,92
cfe_reader_eco,bench_records,4093
cfe_reader_eco,bench_resync_markers,64
cfe_reader_eco,bench_skip_rate_record_cycles,1812
cfe_reader_eco,bench_superseded_output_worst_cycles,13
cfe_reader_eco,bench_two_lane_lane_records_min,32
cfe_reader_eco,bench_two_lane_records_per_kcycle,1000
cfe_reader_eco,bench_two_lane_records_per_kcycle_min,1000
cfe_reader_eco,bench_two_lane_subscriber_records_min,16
cfe_reader_eco,bench_two_lane_windows_min,29
cfe_reader_eco,bench_updates_per_kcycle,500
cfe_reader_eco,cell_area_um2,7563.27
cfe_reader_eco,core_area_um2,19525.4
cfe_reader_eco,die_area_um2,20184.8
cfe_reader_eco,excepted_endpoints,0
cfe_reader_eco,exceptions,2
cfe_reader_eco,hold_slack_ns,0.002413
cfe_reader_eco,period_ns,0.6667
cfe_reader_eco,power_mw,45.2494
cfe_reader_eco,setup_slack_ns,0.00126
cfe_reader_eco,synth_cells,29159
cfe_reader_eco,timed_endpoints,53180
cfe_reader_eco,wire_length_um,352256
cfe_top,bench_alias_burst_updates,532
cfe_top,bench_alias_burst_updates_per_kcycle,500
cfe_top,bench_at_head_spaced_worst_cycles,29
cfe_top,bench_bank_burst_updates_per_kcycle,500
cfe_top,bench_bound_burst_misses,200
cfe_top,bench_bound_burst_updates_per_kcycle,501
cfe_top,bench_bound_burst_writes,292
cfe_top,bench_burst_updates,295
cfe_top,bench_burst_updates_per_kcycle,500
cfe_top,bench_cycles,8178
cfe_top,bench_cycles_at_head,2971
cfe_top,bench_cycles_bypass,3531
cfe_top,bench_cycles_lane_marker,13361
cfe_top,bench_cycles_marker_wrap,5014
cfe_top,bench_cycles_output_hold,547
cfe_top,bench_cycles_output_rate,2938
cfe_top,bench_cycles_output_skip,693
cfe_top,bench_cycles_reset,5780
cfe_top,bench_cycles_shift_start,1973
cfe_top,bench_cycles_skip_rate,5813
cfe_top,bench_deep_bank6_burst_updates,291
cfe_top,bench_deep_burst_updates,292
cfe_top,bench_deep_burst_updates_per_kcycle,500
cfe_top,bench_end_to_end_worst_cycles,14
cfe_top,bench_fill_updates_per_kcycle,500
cfe_top,bench_lane_marker_conflict_cycles,116
cfe_top,bench_lane_marker_records_per_kcycle,482
cfe_top,bench_lane_pair_records_min,16
cfe_top,bench_lane_pair_windows,8
cfe_top,bench_lane_slots_per_kcycle,306
cfe_top,bench_lane_slots_per_kcycle_min,181
cfe_top,bench_lap_slot_15_after_reuse,1
cfe_top,bench_lap_slot_15_markers,15
cfe_top,bench_lap_slot_15_records,1
cfe_top,bench_lone_backlog_worst_cycles,48
cfe_top,bench_output_rate_idle_cycles,0
cfe_top,bench_output_rate_window_cycles,2001
cfe_top,bench_output_skip_late_probes,0
cfe_top,bench_output_skip_worst_cycles,14
cfe_top,bench_reader_records_per_kcycle,99
cfe_top,bench_reader_records_per_kcycle_min,92
cfe_top,bench_records,4093
cfe_top,bench_resync_markers,64
cfe_top,bench_skip_rate_record_cycles,1812
cfe_top,bench_superseded_output_worst_cycles,13
cfe_top,bench_two_lane_lane_records_min,32
cfe_top,bench_two_lane_records_per_kcycle,1000
cfe_top,bench_two_lane_records_per_kcycle_min,1000
cfe_top,bench_two_lane_subscriber_records_min,16
cfe_top,bench_two_lane_windows_min,29
cfe_top,bench_updates_per_kcycle,500
cfe_top,cell_area_um2,2026.21
cfe_top,core_area_um2,218540
cfe_top,die_area_um2,221341
cfe_top,excepted_endpoints,289
cfe_top,exceptions,8
cfe_top,hold_slack_ns,0.004191
cfe_top,max_delays_ns,10.694
cfe_top,multicycles,7
cfe_top,period_ns,0.694
cfe_top,power_mw,437.715
cfe_top,setup_slack_ns,-0.84
cfe_top,synth_cells,2138
cfe_top,timed_endpoints,18743
cfe_top,wire_length_um,439444
