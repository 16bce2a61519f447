# ============================================================================
# clock_arrivals.tcl : register and partition clock arrivals, flat
# ============================================================================
# Sourced by flat_timing.tcl with the clocks propagated.

proc register_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} { return {} }
  return [get_full_name $cell]
}

set file [open $::env(OUT)/arrivals.$corner.txt w]
puts $file "corner $corner"

# Insertion delay at each partition's clk pin, taken at the first loads
# of the clock net inside it
foreach instance $partitions {
  set first {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend first [clock_arrival $pin]
  }
  if {![llength $first]} { error "clock: no load on $instance/clk" }
  puts $file [format "insertion %s %.2f" $instance [tcl::mathfunc::min {*}$first]]
}

# Port registers, on a path through a partition pin or a top port. Reset
# is left out as well as clock and scan, since it ends in a synchronizer.
set from {}
set to {}
foreach instance $partitions {
  foreach pin $inputs($instance) {
    if {[get_property $pin lib_pin_name] ne "rst_n"} { lappend from $pin }
  }
  lappend to {*}$outputs($instance)
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {clk rst_n}} { lappend from $port }
}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend to $port }
}
set port_registers {}
foreach pin [get_fanout -from $from -endpoints_only -flat] {
  set register [register_of $pin]
  if {$register ne ""} { dict set port_registers $register 1 }
}
foreach pin [get_fanin -to $to -startpoints_only -flat] {
  set register [register_of $pin]
  if {$register ne ""} { dict set port_registers $register 1 }
}
if {![dict size $port_registers]} { error "clock: no port register found" }

# Every register's clock pin
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set register [register_of $pin]
  if {$register eq ""} continue
  set mark [expr {[dict exists $port_registers $register] ? " port" : ""}]
  puts $file [format "register %s %.2f%s" [get_full_name $pin] [clock_arrival $pin] $mark]
  incr count
}
close $file
puts "clock $corner: $count registers, [dict size $port_registers] on port paths"
