name,figure,value
cfe_reader,bench_bank_burst_updates_per_kcycle,500
cfe_reader,bench_burst_updates,295
cfe_reader,bench_burst_updates_per_kcycle,500
cfe_reader,bench_cycles,8178
cfe_reader,bench_deep_burst_updates,292
cfe_reader,bench_deep_burst_updates_per_kcycle,500
cfe_reader,bench_end_to_end_worst_cycles,13
cfe_reader,bench_fill_updates_per_kcycle,500
cfe_reader,bench_lane_slots_per_kcycle,273
cfe_reader,bench_lane_slots_per_kcycle_min,174
cfe_reader,bench_lap_slot_15_after_reuse,3
cfe_reader,bench_lap_slot_15_markers,13
cfe_reader,bench_lap_slot_15_records,3
cfe_reader,bench_lone_backlog_worst_cycles,48
cfe_reader,bench_reader_records_per_kcycle,95
cfe_reader,bench_reader_records_per_kcycle_min,83
cfe_reader,bench_records,3980
cfe_reader,bench_resync_markers,64
cfe_reader,bench_superseded_output_worst_cycles,12
cfe_reader,bench_two_lane_records_per_kcycle,1000
cfe_reader,bench_updates_per_kcycle,500
cfe_reader,cell_area_um2,7640.12
cfe_reader,core_area_um2,18858.4
cfe_reader,die_area_um2,19502.2
cfe_reader,excepted_endpoints,0
cfe_reader,exceptions,2
cfe_reader,hold_slack_ns,0.005466
cfe_reader,period_ns,0.694
cfe_reader,power_mw,43.3509
cfe_reader,setup_slack_ns,-0.00631
cfe_reader,synth_cells,29123
cfe_reader,timed_endpoints,53180
cfe_reader,wire_length_um,342984
