# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source flow/scripts/load.tcl
open_stage 10_detail_route.odb 1
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers

# Repair on extracted wires
# Fillers make way for resized and new cells, and come back after the
# route. The router's repair takes rounds of sizing, buffering and clock
# moves on the routed wires, keeps each round that gains, and routes the
# nets that it touched again.
remove_fillers
source tools/hooks/route.tcl

# Port buffers
# A level with eco_port_buffers set gets back the port buffers that the
# repair at global route took out, and routes them before the rounds.
if {[info exists eco_port_buffers] && $eco_port_buffers} {
  global_route -start_incremental
  set restored [restore_port_buffers $port_buffer_cell]
  detailed_placement
  global_route -end_incremental
  if {$restored} { detailed_route }
}
if {![info exists route_repair] || "setup" in $route_repair} { routed_eco }

# Fillers and checks
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $run_dir/eco_drc_check.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $run_dir/eco_drc_check.rpt]]]]
close $file
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set antennas [check_antennas -report_file $run_dir/eco_antenna.rpt]
set wiring_faults [wiring_faults]

set file [open $run_dir/route_checks.txt w]
puts $file "router violations $violations"
puts $file "unrouted nets     [llength $unrouted]"
puts $file "wiring faults     $wiring_faults"
puts $file "antenna nets      $antennas"
foreach name [lrange $unrouted 0 19] { puts $file "unrouted $name" }
close $file

close_stage 11_eco.odb
