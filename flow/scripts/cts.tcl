# ============================================================================
# cts.tcl : clock tree, timing repair behind it and hold
# ============================================================================

source flow/scripts/load.tcl
read_db $run_dir/7_place.odb
read_corner_libs
read_constraints

set_routing_layers -signal $routing_layers
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the flops. They are hung on the register tree's leaves instead.
set clock_net [[[block] findBTerm clk] getNet]
set sram_clocks {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} continue
  $pin disconnect
  lappend sram_clocks $pin
}

# Partitions fed from the trunk, off the balanced tree
set fed_pins {}
if {[info exists clock_fed_blocks]} {
  foreach name $clock_fed_blocks {
    set pin [[[block] findInst $name] findITerm clk]
    $pin disconnect
    lappend fed_pins $pin
  }
}

# Trunk and tree
# The top's trunk is built first from its own buffers, and the tree then
# starts at the trunk's end.
set tree_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40]
if {[info exists trunk_points]} {
  source flow/scripts/trunk.tcl
  set trunk_nets [build_trunk $clock_net $trunk_points]
  lappend tree_args -clk_nets $trunk_nets
}
clock_tree_synthesis {*}$tree_args

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net above the nearest ungated leaf buffer, so that it is clocked with the
# flops around it and no leaf takes the macro's load.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ungated_leaf {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set leaves {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![ungated_leaf $net]} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set source [[$buffer findITerm A] getNet]
  # A level whose SRAMs launch its critical paths takes their clock from
  # sram_clock_lift tree levels further up, so that they are clocked
  # ahead of the flops that capture their read data
  if {[info exists sram_clock_lift]} {
    for {set level_up 0} {$level_up < $sram_clock_lift} {incr level_up} {
      set upper [driver_of $source]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
      set source [[[$upper getInst] findITerm A] getNet]
    }
  }
  dict set leaves [$net getName] [list $source {*}[lrange [$driver getAvgXY] 1 2]]
}
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest 1e30
  dict for {name entry} $leaves {
    lassign $entry above leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} { set nearest $distance; set source $above }
  }
  set buffer [odb::dbInst_create [block] $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x) + [dbu 2.0]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "sram clock: [[$pin getInst] getName] from [$source getName], [format %.1f [microns $nearest]] um"
  incr index
}
global_connect
detailed_placement

# Constraints again behind the tree
# Port budgets now count from the registers' mean arrival, at both corners.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Feeds of the partitions kept off the tree
if {[llength $fed_pins]} {
  set feed_cells [feed_partition_clocks $fed_pins [lindex $trunk_nets 0]]
  detailed_placement
  foreach name $feed_cells {
    set inst [[block] findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach pin $fed_pins {
    set name [[$pin getInst] getName]
    set master [[[$pin getInst] getMaster] getName]
    foreach {corner tag} {slow SS fast FF} {
      puts [format "clock feed: %s registers at %.1f ps %s, the other partitions' at %.1f, the top's at %.1f" $name \
        [expr {[clock_midpoint [get_pins $name/clk] $corner] + [partition_depth $master $tag]}] $corner \
        [partner_arrival $clock_fed_blocks $corner] [mean_clock_arrival core_clk $corner]]
    }
  }
}

# Repair behind the tree
# Setup keeps the clock-raise revision's margin, 694 less 666 ps, so that
# few paths are left for its ECO. Hold keeps a margin for flat timing.
repair_design
repair_setup $setup_margin
if {![info exists hold_buffer_percent]} { set hold_buffer_percent 50 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $run_dir/cts_timing.txt
report_worst_slack -max                 > $report
report_tns                              >> $report
report_worst_slack -min                 >> $report
set file [open $report a]
foreach corner {slow fast} {
  puts $file "mean clock arrival $corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}
close $file
report_clock_latency                    >> $report
report_clock_skew                       >> $report
report_clock_skew -hold                 >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area                      > $run_dir/cts_area.txt

close_stage 8_cts.odb
