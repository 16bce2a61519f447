# ============================================================================
# trunk.tcl : the top's unbranched clock trunk along the north band
# ============================================================================

# Chain of buffers from the clock pin through the given points, in um,
# west to east. Returns the net at the trunk's end, which the balanced
# tree then starts from. The trunk's cells and nets are kept untouched,
# or the tree builder and the repairs would buffer them again.
proc build_trunk {clock_net points} {
  global clock_root_buffer
  set net $clock_net
  set index 0
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
      -location $point -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [[block] findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  set trunk_end [$net getName]
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
      }
    }
  }
  puts "clock trunk: $index buffers, ends on $trunk_end"

  # Nets behind the top's own clock gates need their own trees
  set nets [list $trunk_end]
  foreach iterm [[[block] findNet $trunk_end] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend nets [$gated getName] }
    }
  }
  return $nets
}

# ============================================================================
# Partition clock feeds
# ============================================================================
# The tree builder balances a partition by its latest register, but each
# level counts its port budgets from the mean arrival at its own registers.
# A partition whose tree is much deeper than the others' is therefore kept
# off the balanced tree and fed by a chain of its own from the trunk's end,
# so that its mean arrival meets the other partitions' at the slow corner.
# The whole trunk is common to both, since the placement estimate prices
# the trunk's long wires well over their extraction (123 ps at its end on
# run 112), which would otherwise fall on one side alone.

proc clock_midpoint {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock feed: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean register arrival behind a partition's clock pin, as its view gives it
proc partition_depth {master {tag SS}} {
  set path build/$master/$master.$tag.mean
  set file [open $path]
  set depth [string trim [read $file]]
  close $file
  if {![string is double -strict $depth]} { error "clock feed: no mean arrival in $path" }
  return $depth
}

proc new_clock_buffer {name net_name master source x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] $net_name]
  $net setSigType CLOCK
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  [$buffer findITerm A] connect $source
  $source setDoNotTouch $held
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Mean register arrival over the partitions on the balanced tree
proc partner_arrival {fed {corner slow}} {
  set tag [dict get {slow SS fast FF} $corner]
  set sum 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $fed} continue
    set sum [expr {$sum + [clock_midpoint [get_pins [$inst getName]/clk] $corner] + [partition_depth [[$inst getMaster] getName] $tag]}]
    incr count
  }
  if {!$count} { return [mean_clock_arrival core_clk $corner] }
  expr {$sum / $count}
}

proc feed_partition_clocks {pins trunk_end} {
  global clock_root_buffer clock_feed_buffer clock_fed_blocks
  set added {}
  set source [[block] findNet $trunk_end]
  set driver [[$source getFirstOutput] getInst]
  lassign [$driver getLocation] source_x source_y
  set source_x [microns $source_x]
  set source_y [microns $source_y]
  foreach pin $pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set depth [partition_depth [[$inst getMaster] getName]]
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [microns $pin_x]
    set y [microns $pin_y]

    # First buffer halfway from the trunk's end to the pin
    set chain [new_clock_buffer ${name}_clock_feed_0 ${name}_clock_0 $clock_feed_buffer $source \
      [expr {($source_x + $x) / 2.0}] [expr {($source_y + $y) / 2.0 + 1.0}]]
    $pin connect $chain
    lappend added ${name}_clock_feed_0
    estimate_parasitics -placement
    set step [expr {[clock_midpoint $pin slow] - [clock_midpoint [get_pins ${name}_clock_feed_0/A] slow]}]

    # Common delay behind the trunk's end, on every load but the feed,
    # until the partition can be fed with at least two buffers
    set common 0
    set end $trunk_end
    while {[partner_arrival $clock_fed_blocks] - $depth < [clock_midpoint $pin slow] + $step} {
      set net [[block] findNet $end]
      set driver [[$net getFirstOutput] getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *_clock_feed_* [[$iterm getInst] getName]]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      $driver setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
        -location [list [expr {$source_x + 2.0 * ($common + 1)}] $source_y] \
        -buffer_name clock_delay_$common -net_name clock_delayed_$common]
      $driver setDoNotTouch 1
      set buffer [[block] findInst [get_full_name $buffer]]
      lappend added [$buffer getName]
      set end [[[$buffer findITerm Y] getNet] getName]
      incr common
      estimate_parasitics -placement
    }

    # Chain to the pin, one buffer at a time, until its arrival is within
    # half a buffer of the target
    set target [expr {[partner_arrival $clock_fed_blocks] - $depth}]
    set count 1
    set increment 0.0
    set arrival [clock_midpoint $pin slow]
    while {$target - $arrival > $increment / 2.0} {
      set buffer [insert_buffer -buffer_cell $clock_feed_buffer -load_pins [list [get_pins $name/clk]] \
        -location [list [expr {$x + 1.0 * $count}] [expr {$y + 2.0}]] \
        -buffer_name ${name}_clock_feed_$count -net_name ${name}_clock_$count]
      lappend added [get_full_name $buffer]
      incr count
      estimate_parasitics -placement
      set increment [expr {[clock_midpoint $pin slow] - $arrival}]
      set arrival [clock_midpoint $pin slow]
    }
    puts [format "clock feed: %s, %d buffers and %d behind the trunk, pin %.1f ps against %.1f (partitions' mean %.1f less %.1f)" \
      $name $count $common $arrival $target [partner_arrival $clock_fed_blocks] $depth]
  }
  return $added
}

# Feed trim on extracted wires
# The tree stage sets each feed on the placement estimate, which prices the
# tree's long branches to the far readers differently from the feed's short
# wires: on run 114 the log's registers came out 38.8 ps after the
# readers' on the extraction, where the tree stage had put them together.
# The routed ECO therefore takes chain buffers out next to the pin, or adds
# them, to the nearest whole buffer on the extraction.
proc trim_partition_feeds {} {
  global clock_fed_blocks clock_feed_buffer run_dir rcx_rules route_time_limit
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/eco_feed.spef
  read_spef $run_dir/eco_feed.spef
  read_constraints
  set removed {}
  set inserts {}
  foreach name $clock_fed_blocks {
    set pin [get_pins $name/clk]
    set depth [partition_depth [[[[block] findInst $name] getMaster] getName]]
    set offset [expr {[clock_midpoint $pin slow] + $depth - [partner_arrival $clock_fed_blocks slow]}]
    # Chain buffers from the pin back, the first one left out
    set chain {}
    set net [[[[block] findInst $name] findITerm clk] getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match ${name}_clock_* [$driver getName]] || [$driver getName] eq "${name}_clock_feed_0"} break
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} { error "feed trim: no chain buffer before $name/clk" }
    set last [lindex $chain 0]
    set step [expr {[clock_midpoint $pin slow] - [clock_midpoint [get_pins $last/A] slow]}]
    set count [expr {int(round($offset / $step))}]
    if {$count > [llength $chain]} { set count [llength $chain] }
    puts [format "feed trim: %s registers %.1f ps from the other partitions' at the slow corner, %.1f ps a buffer, %d buffers" \
      $name $offset $step [expr {-$count}]]
    if {$count > 0} {
      lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
    } elseif {$count < 0} {
      lassign [[[[block] findInst $name] findITerm clk] getAvgXY] found x y
      for {set index 0} {$index < -$count} {incr index} {
        lappend inserts [list $name [microns $x] [microns $y] $index]
      }
    }
  }
  if {![llength $removed] && ![llength $inserts]} return
  global_route -start_incremental
  foreach name $removed {
    set inst [[block] findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
  }
  if {[llength $removed]} { remove_buffers {*}$removed }
  foreach entry $inserts {
    lassign $entry name x y index
    set buffer [insert_buffer -buffer_cell $clock_feed_buffer -load_pins [list [get_pins $name/clk]] \
      -location [list [expr {$x - 1.0 - $index}] [expr {$y + 2.0}]] \
      -buffer_name ${name}_clock_trim_$index -net_name ${name}_clock_trimmed_$index]
    set_dont_touch $buffer
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
  read_constraints
}
