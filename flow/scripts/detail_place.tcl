# ============================================================================
# detail_place.tcl : legal placement and the placed reports
# ============================================================================

source flow/scripts/load.tcl
open_stage 6_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $run_dir/place_timing.txt
report_worst_slack -max                 > $report
report_tns                              >> $report
report_worst_slack -min                 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_design_area                      > $run_dir/place_area.txt

write_vt_share $run_dir/place_vt.txt

close_stage 7_place.odb
write_def $run_dir/place.def
write_verilog $run_dir/place.v
