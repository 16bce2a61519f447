# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source flow/scripts/load.tcl
open_stage 10_detail_route.odb 1
set_dont_use $layout_dont_use
set_routing_layers -signal $routing_layers

# Port budgets from the extracted tree
# The budgets count from the registers' mean clock arrival, which the
# placement estimate of the stage's opening puts tens of ps off the
# extracted one: the log's ECO read -0.9 ps where the final extraction
# read -25.3 ps (run 70). The constraints are read again on extraction.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $run_dir/eco_start.spef
read_spef $run_dir/eco_start.spef
read_constraints

source tools/hooks/route.tcl

# Repairs
# A level whose routes do not converge (eco_repair 0) takes none: each
# repair removes the wires of the nets it changes, and the log's routes
# within the ECO's time left 43,038 violations where its detailed route
# had left 10,904 (run 94).
if {![info exists eco_repair] || $eco_repair} { source flow/scripts/eco_repair.tcl }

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
