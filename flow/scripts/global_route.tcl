# ============================================================================
# global_route.tcl : global route of the placement, overflow and cut budget
# ============================================================================

source flow/scripts/load.tcl
open_stage 7_place.odb

set_routing_layers -signal $routing_layers
global_route -allow_congestion -verbose \
  -congestion_report_file $run_dir/route_congestion.rpt \
  -guide_file $run_dir/route.guide

estimate_parasitics -global_routing
set report $run_dir/route_timing.txt
report_worst_slack -max > $report
report_tns              >> $report
report_worst_slack -min >> $report

close_stage 8_global_route.odb
