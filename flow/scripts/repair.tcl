# ============================================================================
# repair.tcl : design rules and setup repair on the placement
# ============================================================================

source flow/scripts/load.tcl
open_stage 5_scan_stitch.odb

set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]

proc logic_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name] && ![string match TAPCELL* $name]} { lappend found $inst }
  }
  return $found
}

# Worst setup slack at a cell's outputs
proc output_slack {inst} {
  set worst 1e30
  set pins [[sta::find_instance [$inst getName]] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  $pins finish
  return $worst
}

# Port buffers
# Sign-off wants a buffer at every port that switches. scan_en is under
# case analysis, which buffer_ports passes by, so it gets its own buffer,
# and its tree comes from repair_design -case_ports.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_tree

# Design rules, then setup with every flavour
source tools/hooks/repair.tcl
set_repair_pricing
repair_design -case_ports
repair_timing -setup -setup_margin [expr {0.01 * $period}]

# SLVT cap
# The repair spends SLVT freely. Cells with the most slack go back to
# LVT until SLVT is under the cap, which leaves the clock-raise revision
# room within the specification's 28%.
set cells [logic_cells]
set fast [lsearch -all -inline -regexp [lmap inst $cells { list $inst [[$inst getMaster] getName] }] {_SL$}]
set allowed [expr {int($slvt_cap * [llength $cells])}]
set excess [expr {[llength $fast] - $allowed}]
puts "SLVT after repair: [llength $fast] of [llength $cells], cap $allowed"
if {$excess > 0} {
  set ranked [lsort -real -decreasing -index 1 [lmap entry $fast { list [lindex $entry 0] [output_slack [lindex $entry 0]] }]]
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    regsub {_SL$} [[$inst getMaster] getName] {_L} slower
    $inst swapMaster [[ord::get_db] findMaster $slower]
  }
  set_dont_use $layout_dont_use
  repair_timing -setup -setup_margin [expr {0.01 * $period}]
}

report_design_area
close_stage 6_repair.odb
