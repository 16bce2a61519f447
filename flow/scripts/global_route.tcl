# ============================================================================
# global_route.tcl : global route, repair on its wires, overflow and cut budget
# ============================================================================

source flow/scripts/load.tcl
open_stage 8_cts.odb 1
set_dont_use $layout_dont_use

# Layers and their adjustments
# M2 carries the pin access of every row, so it is kept half free.
# A level may hold its clock nets to upper layers (clock_layers), whose
# resistance is near the M5 that its tree was built and repaired on.
set_routing_layers -signal $routing_layers
if {[info exists clock_layers]} { set_routing_layers -signal $routing_layers -clock $clock_layers }
foreach {layer adjustment} $route_adjustments {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL" &&
      [regexp {M(\d)} $layer -> index] && $index <= [string index $routing_layers end]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

global_route -allow_congestion -verbose \
  -congestion_report_file $run_dir/route_congestion.rpt \
  -guide_file $run_dir/route.guide

estimate_parasitics -global_routing
set report $run_dir/route_timing.txt
puts [set file [open $report w]] "before repair"
close $file
report_worst_slack -max >> $report
report_tns              >> $report
report_worst_slack -min >> $report

# Repair on the global routes
# A level may name which repairs it takes here (route_repair), since on a
# crowded level the setup repair's buffers overflow the routes.
if {![info exists route_repair]} { set route_repair {setup hold} }
# A level with route_design_repair at 0 keeps the design rule repair of
# its clock tree stage, and takes none on the global routes.
global_route -start_incremental
if {![info exists route_design_repair] || $route_design_repair} { repair_design }
if {"setup" in $route_repair} { repair_setup $setup_margin }
if {![info exists hold_buffer_percent]} { set hold_buffer_percent 50 }
if {"hold" in $route_repair} { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent }
detailed_placement
global_route -end_incremental -guide_file $run_dir/route.guide
check_placement -verbose

estimate_parasitics -global_routing
puts [set file [open $report a]] "after repair"
close $file
report_worst_slack -max >> $report
report_tns              >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 3 >> $report

close_stage 9_global_route.odb
