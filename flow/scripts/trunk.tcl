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
# off the balanced tree and fed from the trunk by a chain of its own, so
# that its mean arrival meets the top's at the slow corner.

proc clock_midpoint {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock feed: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean register arrival inside a partition, from its own final report
proc partition_depth {master corner} {
  set path build/$master/final_clock.txt
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "mean clock arrival $corner (\[0-9.\]+)" $text -> depth]} {
    error "clock feed: no $corner mean arrival in $path"
  }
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

proc feed_partition_clocks {pins trunk_end} {
  global clock_root_buffer clock_feed_buffer
  set added {}
  foreach pin $pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set depth [partition_depth [[$inst getMaster] getName] slow]
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [microns $pin_x]
    set y [microns $pin_y]

    # Trunk buffer nearest the pin, short of the trunk's end
    set nearest 1e30
    foreach trunk [[block] getInsts] {
      if {![string match clock_trunk_* [$trunk getName]]} continue
      if {[[[$trunk findITerm Y] getNet] getName] eq $trunk_end} continue
      lassign [$trunk getLocation] trunk_x trunk_y
      set distance [expr {abs($trunk_x - $pin_x) + abs($trunk_y - $pin_y)}]
      if {$distance < $nearest} { set nearest $distance; set source [[$trunk findITerm Y] getNet] }
    }
    set source_sta [get_pins -of_objects [get_nets [$source getName]] -filter "direction == output"]

    # Common delay ahead of the balanced tree, until the partition can be
    # fed from the trunk with at least two buffers
    set chain [new_clock_buffer ${name}_clock_feed_0 ${name}_clock_0 $clock_feed_buffer $source $x [expr {$y + 2.0}]]
    $pin connect $chain
    lappend added ${name}_clock_feed_0
    estimate_parasitics -placement
    set step [expr {[clock_midpoint $pin slow] - [clock_midpoint $source_sta slow]}]
    set common 0
    while {[mean_clock_arrival core_clk slow] - $depth < [clock_midpoint $pin slow] + $step} {
      set driver [[[[block] findNet $trunk_end] getFirstOutput] getInst]
      lassign [$driver getLocation] end_x end_y
      $driver setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $clock_root_buffer -net $trunk_end \
        -location [list [expr {[microns $end_x] + 2.0}] [microns $end_y]] \
        -buffer_name clock_delay_$common -net_name clock_delayed_$common]
      $driver setDoNotTouch 1
      set buffer [[block] findInst [get_full_name $buffer]]
      lappend added [$buffer getName]
      set trunk_end [[[$buffer findITerm Y] getNet] getName]
      incr common
      estimate_parasitics -placement
    }

    # Chain to the pin, one buffer at a time, until its arrival is within
    # half a buffer of the target
    set target [expr {[mean_clock_arrival core_clk slow] - $depth}]
    set count 1
    set increment 0.0
    set arrival [clock_midpoint $pin slow]
    while {$target - $arrival > $increment / 2.0} {
      set buffer [insert_buffer -buffer_cell $clock_feed_buffer -load_pins [list [get_pins [$inst getName]/clk]] \
        -location [list [expr {$x + 1.0 * $count}] [expr {$y + 2.0}]] \
        -buffer_name ${name}_clock_feed_$count -net_name ${name}_clock_$count]
      lappend added [get_full_name $buffer]
      incr count
      estimate_parasitics -placement
      set increment [expr {[clock_midpoint $pin slow] - $arrival}]
      set arrival [clock_midpoint $pin slow]
    }
    puts [format "clock feed: %s, %d buffers and %d ahead of the tree, pin %.1f ps against %.1f (mean %.1f less %.1f)" \
      $name $count $common [clock_midpoint $pin slow] $target [mean_clock_arrival core_clk slow] $depth]
  }
  return $added
}
