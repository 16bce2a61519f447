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

# Useful skew at late registers, and port buffers
# A register that misses setup, with slack after it and hold margin
# before it to spare, takes its clock through one more buffer, at most
# four registers a buffer. The reader's tree clocks the registers behind
# its input ports up to 45 ps before the budgets' mean arrival. Ports
# whose buffer the repair at global route took out get one again.
if {[info exists skew_eco_cell]} {
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  set late {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set cell [get_cells [$inst getName]]
    set data [get_pins -of_objects $cell -filter "name==D"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $data slack_max] >= $skew_eco_target} continue
    if {[get_property $output slack_max] < $skew_eco_room} continue
    if {[get_property $data slack_min] < $skew_eco_room} continue
    dict lappend late [[$inst findITerm CLK] getNet] $inst
  }

  global_route -start_incremental
  set index 0
  dict for {net insts} $late {
    for {set first 0} {$first < [llength $insts]} {incr first 4} {
      set group [lrange $insts $first [expr {$first + 3}]]
      set pins {}
      set x 0
      set y 0
      foreach inst $group {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
        lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $group]}]
        set y [expr {$y + $pin_y / [llength $group]}]
      }
      insert_buffer -buffer_cell $skew_eco_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name skew_buffer_$index -net_name skew_clock_$index
      incr index
    }
  }
  puts "useful skew: $index buffers for [llength [concat {*}[dict values $late]]] registers"
  restore_port_buffers $port_buffer_cell
  detailed_placement
  global_route -end_incremental
  detailed_route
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
