# ============================================================================
# detail_route.tcl : fillers, detailed route and the router's checks
# ============================================================================

source flow/scripts/load.tcl
open_stage 9_global_route.odb 1

# Detailed route
# The time limit stops a route that does not converge, with its
# violations left for the report.
set top_layer [lindex [split $routing_layers -] end]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $run_dir/route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1

# Repair on extracted wires
# Hold at the ports moves once the tree's real wires are known, so it is
# mended here, with the router taking up each round's changes.
set_dont_use $layout_dont_use
source tools/hooks/route.tcl
if {![info exists route_repair] || "setup" in $route_repair} { with_repair_scope routed_repair }

# Fillers
# Only cells without metal of their own go in between the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Router checks
detailed_route -check_only -output_drc $run_dir/route_drc_check.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $run_dir/route_drc_check.rpt]]]]
close $file
set wiring_faults [wiring_faults]
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set antennas [check_antennas -report_file $run_dir/route_antenna.rpt]

set file [open $run_dir/route_checks.txt w]
puts $file "router violations $violations"
puts $file "unrouted nets     [llength $unrouted]"
puts $file "wiring faults     $wiring_faults"
puts $file "antenna nets      $antennas"
foreach name [lrange $unrouted 0 19] { puts $file "unrouted $name" }
close $file

close_stage 10_detail_route.odb
