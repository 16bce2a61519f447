# ============================================================================
# macros.tcl : macro arrangement of each level, found by query
# ============================================================================

# Orientation of a macro whose pins face east (FN) or west (N), in the
# north row or, mirrored top to bottom, in the south row
proc column_orient {pins_east north} {
  if {$pins_east} { return [expr {$north ? "MY" : "R180"}] }
  return [expr {$north ? "R0" : "MX"}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Left edge at or after x on the strap grid of a level that sets one.
# Every macro edge then keeps a pair of M5 straps over the ends of the rows
# cut beside it, so no row piece there feeds its cells along the rails.
proc on_strap_grid {x} {
  global macro_x_grid
  if {![info exists macro_x_grid]} { return $x }
  lassign $macro_x_grid pitch phase
  set origin [microns [[[block] getCoreArea] xMin]]
  set steps [expr {ceil(($x - $origin - $phase) / $pitch - 1e-6)}]
  expr {round(($origin + $phase + $steps * $pitch) * 1000) / 1000.0}
}

# Space after a macro of this width that brings the next edge onto the grid
proc grid_space {width space} {
  global macro_x_grid
  if {![info exists macro_x_grid]} { return $space }
  set pitch [lindex $macro_x_grid 0]
  set steps [expr {ceil(($width + $space) / $pitch - 1e-6)}]
  expr {$steps * $pitch - $width}
}

# A pair of columns facing each other across a pin channel, from x;
# each column stacks its macros from the core's top and bottom edges,
# north half facing down and south half facing up.
proc place_pair {insts x {channel {}}} {
  global core_margin die_height pin_channel
  if {$channel eq {}} { set channel $pin_channel }
  set count [llength $insts]
  set per_column [expr {$count / 2}]
  lassign [macro_size [lindex $insts 0]] width height
  set core_top [expr {$die_height - $core_margin}]
  set x [on_strap_grid $x]
  foreach column {0 1} {
    set column_x [expr {$x + $column * ($width + [grid_space $width $channel])}]
    set pins_east [expr {$column == 0}]
    set members [lrange $insts [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set half [expr {($per_column + 1) / 2}]
    for {set i 0} {$i < $per_column} {incr i} {
      set inst [lindex $members $i]
      set north [expr {$i < $half}]
      if {$north} {
        set y [expr {$core_top - ($i + 1) * $height}]
      } else {
        set y [expr {$core_margin + ($per_column - 1 - $i) * $height}]
      }
      place_macro -macro_name [$inst getName] -location [list $column_x $y] \
        -orientation [column_orient $pins_east $north]
    }
  }
  expr {$x + 2 * $width + [grid_space $width $channel]}
}

# Record level of a macro, from the update port that its write data comes
# from through at most a few registers
proc record_level {inst} {
  set seen {}
  set front [list [[$inst findITerm wd_in\[0\]] getNet]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^upd_record\[(\d+)\]$} [$bterm getName] -> bit]} { return [expr {$bit / 128}] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set front $next
  }
  return -1
}

# Log: the record groups in order S0 to S3 from west to east, with the
# header and table groups at the centre; log_layout picks the arrangement
proc place_macros_cfe_log {} {
  set records [insts_of fakeram_256x128]
  foreach level {0 1 2 3} { set group($level) {} }
  set unknown {}
  foreach inst $records {
    set level [record_level $inst]
    if {$level < 0} { lappend unknown $inst } else { lappend group($level) $inst }
  }
  foreach inst $unknown {
    foreach level {0 1 2 3} {
      if {[llength $group($level)] < 8} { lappend group($level) $inst; break }
    }
  }
  foreach level {0 1 2 3} {
    puts "record group S$level: [llength $group($level)] macros"
  }
  set groups [list $group(0) $group(1) $group(2) $group(3)]
  place_log_$::log_layout $groups [insts_of fakeram_256x64] [insts_of fakeram7_256x32]

  # Group spans, for the top's input pins above each group
  global run_dir
  set file [open $run_dir/group_span.tcl w]
  foreach name [lsort [array names ::group_span]] { puts $file [list set group_span($name) $::group_span($name)] }
  close $file
}

# Columns: record groups S0 S1 west of the centre, S2 S3 east, with the
# header and table columns and the control logic between them. The header and
# table macros stand one north and one south in each column, so that the
# centre, which every lane's returns cross, keeps all its layers over the
# middle 104 um.
proc place_log_columns {groups headers tables} {
  global core_margin die_width pin_channel back_gap table_channel
  set records [concat {*}$groups]
  foreach level {0 1 2 3} { set group($level) [lindex $groups $level] }

  lassign [macro_size [lindex $records 0]] record_width
  lassign [macro_size [lindex $headers 0]] header_width
  lassign [macro_size [lindex $tables 0]] table_width
  set back_space   [grid_space $record_width $back_gap]
  set group_width  [expr {4 * $record_width + 2 * [grid_space $record_width $pin_channel] + $back_space}]
  set header_back  [grid_space $header_width $back_gap]
  set table_back   [grid_space $table_width $back_gap]
  set header_width [expr {4 * $header_width + 2 * [grid_space $header_width $pin_channel] + $header_back}]
  set table_width  [expr {4 * $table_width + 2 * [grid_space $table_width $table_channel] + $table_back}]
  set used [expr {4 * $group_width + $header_width + $table_width}]
  set snap [expr {[info exists ::macro_x_grid] ? [lindex $::macro_x_grid 0] : 0}]
  set gap [expr {($die_width - 2 * $core_margin - $used) / 7.0 - $snap}]

  set x [expr {$core_margin + $gap}]
  foreach level {0 1} {
    set x [place_pair [lrange $group($level) 0 3] $x]
    set x [place_pair [lrange $group($level) 4 7] [expr {$x + $back_space}]]
    set ::group_span(S$level) [list [expr {$x - $group_width}] $x]
    set x [expr {$x + $gap}]
  }
  set centre_start $x
  set x [place_pair [lrange $headers 0 3] $x]
  set x [place_pair [lrange $headers 4 7] [expr {$x + $header_back}]]
  set x [expr {$x + $gap}]
  set x [place_pair [lrange $tables 0 3] $x $table_channel]
  set x [place_pair [lrange $tables 4 7] [expr {$x + $table_back}] $table_channel]
  set ::group_span(H) [list $centre_start $x]
  set x [expr {$x + $gap}]
  foreach level {2 3} {
    set x [place_pair [lrange $group($level) 0 3] $x]
    set x [place_pair [lrange $group($level) 4 7] [expr {$x + $back_space}]]
    set ::group_span(S$level) [list [expr {$x - $group_width}] $x]
    set x [expr {$x + $gap}]
  }
}

# Row of facing macro pairs from x at height y, pins east then west in
# each pair, pairs back to back; north 1 keeps the read pins at the
# macros' south ends, 0 turns them north. Returns the row's east edge.
proc place_row {insts x y north channel} {
  global back_gap
  lassign [macro_size [lindex $insts 0]] width height
  set x [on_strap_grid $x]
  set pair_space [grid_space $width $channel]
  set back_space [grid_space $width $back_gap]
  foreach {east west} $insts {
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation [column_orient 1 $north]
    set x [expr {$x + $width + $pair_space}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation [column_orient 0 $north]
    set x [expr {$x + $width + $back_space}]
  }
  expr {$x - $back_space}
}

proc row_width {insts channel} {
  global back_gap
  lassign [macro_size [lindex $insts 0]] width
  set pairs [expr {[llength $insts] / 2}]
  expr {$pairs * (2 * $width + [grid_space $width $channel]) + ($pairs - 1) * [grid_space $width $back_gap]}
}

# One row of the 32 record macros across the log, so that no vertical line
# meets two of them. The four groups stand side by side, centred, one back
# gap plus the strap grid's rounding apart, and each group's pairs face
# narrow pin channels whose pins escape on M5 over the macros. The row
# stands at the north edge or in the middle of the core.
proc place_record_row {groups position {north_groups {0 1 2 3}}} {
  global core_margin die_width die_height row_channel back_gap
  lassign [macro_size [lindex $groups 0 0]] width height
  set group_width [row_width [lindex $groups 0] $row_channel]
  set pitch [expr {$group_width + [grid_space $width $back_gap]}]
  if {[info exists ::macro_x_grid]} {
    set step [lindex $::macro_x_grid 0]
    set pitch [expr {$step * ceil($pitch / $step - 1e-6)}]
  }
  set span [expr {3 * $pitch + $group_width}]

  # Start on the strap grid point nearest the centred start
  set start [expr {($die_width - $span) / 2}]
  set x [on_strap_grid $start]
  if {[info exists ::macro_x_grid] && $x - $start > $step / 2} { set x [expr {$x - $step}] }
  if {$x < $core_margin || $x + $span > $die_width - $core_margin} {
    error "record row from $x to [expr {$x + $span}] leaves the core"
  }

  set core_height [expr {$die_height - 2 * $core_margin}]
  if {$position eq "north"} {
    # Down to the M4 track grid, which the placement snaps to
    set y [expr {0.048 * floor(($die_height - $core_margin - $height) / 0.048 + 1e-6)}]
  } else {
    set rows [expr {round(($core_height - $height) / 2 / $::row_height)}]
    set y [expr {$core_margin + $rows * $::row_height}]
  }
  foreach level {0 1 2 3} {
    set members [lsort -command compare_names [lindex $groups $level]]
    set left [expr {$x + $level * $pitch}]
    set right [place_row $members $left $y [expr {$level in $north_groups}] $row_channel]
    set ::group_span(S$level) [list $left $right]
  }
  set ::record_row_span [list $y [expr {$y + $height}]]
}

proc compare_names {a b} { string compare -nocase [plain_name $a] [plain_name $b] }

# Header and table macros in one row under or over the centre, headers
# west of tables; north 1 turns their read pins south
proc place_centre_row {headers tables y north} {
  global die_width row_channel
  set header_width [row_width $headers $row_channel]
  set table_width  [row_width $tables $row_channel]
  set left [on_strap_grid [expr {($die_width - $header_width - 1.0 - $table_width) / 2}]]
  set x [place_row $headers $left $y $north $row_channel]
  set right [place_row $tables [expr {$x + 1.0}] $y $north $row_channel]
  set ::group_span(H) [list $left $right]
}

# Record row at the north edge, the header and table macros at the south
# edge under the centre, read pins facing north
proc place_log_north_row {groups headers tables} {
  place_record_row $groups north
  place_centre_row $headers $tables $::core_margin 0
}

# Record row across the middle of the core, with a corridor above and one
# below, each facing the lane pins of its own readers. The record macros'
# read pins face the lower corridor, where the groups' multiplexers stand
# along the whole log, and the header and table macros stand at the north
# edge over the centre, read pins facing south, so that the upper corridor,
# which carries write data and addresses, is the one that narrows there.
proc place_log_middle_row {groups headers tables} {
  global core_margin die_height
  place_record_row $groups middle
  lassign [macro_size [lindex $tables 0]] - height
  set rows [expr {floor(($die_height - 2 * $core_margin - $height) / $::row_height)}]
  place_centre_row $headers $tables [expr {$core_margin + $rows * $::row_height}] 1
}

# Record row across the middle of the core as above, the west groups with
# their read pins south and the east groups with theirs north, so that
# each corridor holds the multiplexers of two groups. The header macros
# stand at the north edge over the boundary of S0 and S1, and the table
# macros at the south edge over that of S2 and S3, each over the corridor
# that the groups beneath do not use for their multiplexers, so that no
# vertical line meets three macros and the centre, which the control and
# every return cross, keeps both corridors whole.
proc place_log_quarter_row {groups headers tables} {
  global core_margin die_height row_channel
  place_record_row $groups middle {0 1}
  lassign [macro_size [lindex $headers 0]] - height
  set header_width [row_width $headers $row_channel]
  set table_width  [row_width $tables $row_channel]
  set west_boundary [expr {([lindex $::group_span(S0) 1] + [lindex $::group_span(S1) 0]) / 2}]
  set east_boundary [expr {([lindex $::group_span(S2) 1] + [lindex $::group_span(S3) 0]) / 2}]
  set rows [expr {floor(($die_height - 2 * $core_margin - $height) / $::row_height)}]
  set left [on_strap_grid [expr {$west_boundary - $header_width / 2}]]
  set right [place_row $headers $left [expr {$core_margin + $rows * $::row_height}] 1 $row_channel]
  set ::group_span(H) [list $left $right]
  set left [on_strap_grid [expr {$east_boundary - $table_width / 2}]]
  set right [place_row $tables $left $core_margin 0 $row_channel]
  set ::group_span(T) [list $left $right]

}

# Lane output registers of a log group, held in the free width beside the
# group on the side their returns leave from, and in the quarter of the
# height where their lane's pins stand. Each return then starts clear of
# the middle channel and runs straight on M6 over the macros, and the
# placer can neither pull the registers into the middle channel nor drift
# them along the log. The fences keep to the gaps, which other cells barely
# use, since cells outside a fence are kept out of it.
proc fence_lanes {prefix registers} {
  global macro_halo
  lassign [macro_box $prefix] left bottom right top
  lassign $macro_halo halo_x

  # Free width beside the group, shared at its middle with the next group
  set core [[block] getCoreArea]
  set west [microns [$core xMin]]
  set east [microns [$core xMax]]
  set west_shared 0
  set east_shared 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string first $prefix [plain_name $inst]] == 0} continue
    set other [$inst getBBox]
    if {[microns [$other xMax]] <= $left && [microns [$other xMax]] > $west} {
      set west [microns [$other xMax]]
      set west_shared 1
    }
    if {[microns [$other xMin]] >= $right && [microns [$other xMin]] < $east} {
      set east [microns [$other xMin]]
      set east_shared 1
    }
  }
  if {$west_shared} { set west [expr {($west + $left) / 2}] }
  if {$east_shared} { set east [expr {($east + $right) / 2}] }

  dict for {lane insts} $registers {
    lassign [lane_band $lane] edge low high
    if {$edge eq "west"} {
      set x1 $west
      set x2 [expr {$left - $halo_x}]
    } else {
      set x1 [expr {$right + $halo_x}]
      set x2 $east
    }
    set name [string map {. _ [ "" ] ""} "${prefix}_lane$lane"]
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $x1] [dbu $low] [dbu $x2] [dbu $high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
  }
}

# Instance name without the escapes of its hierarchy brackets
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Bounding box of the macros whose names start with prefix
proc macro_box {prefix} {
  set left 1e30
  set bottom 1e30
  set right -1e30
  set top -1e30
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string first $prefix [plain_name $inst]] != 0} continue
    set box [$inst getBBox]
    set left   [expr {min($left,   [microns [$box xMin]])}]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set right  [expr {max($right,  [microns [$box xMax]])}]
    set top    [expr {max($top,    [microns [$box yMax]])}]
  }
  list $left $bottom $right $top
}

# Edge and height span of a lane's return pins
proc lane_band {lane} {
  set widths {ret_valid 1 ret_entry_valid 1 ret_lapped 1 ret_type 4 ret_key 12 ret_seq 32 ret_record 512}
  set low 1e30
  set high -1e30
  set die_centre [expr {[microns [[[block] getDieArea] xMax]] / 2}]
  foreach bterm [[block] getBTerms] {
    if {![regexp {^(ret_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    if {$bit / [dict get $widths $bus] != $lane} continue
    set box [$bterm getBBox]
    set low  [expr {min($low,  [microns [$box yMin]])}]
    set high [expr {max($high, [microns [$box yMax]])}]
    set edge [expr {[microns [$box xMin]] < $die_centre ? "west" : "east"}]
  }
  list $edge $low $high
}

# Free band of the centre: the tallest height range that no macro over the
# span of the header and table groups covers
proc centre_band {} {
  global macro_halo die_height
  lassign $::group_span(H) left right
  set taken {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMax]] <= $left || [microns [$box xMin]] >= $right} continue
    lappend taken [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  set best {0 0}
  set low 0.0
  foreach span [concat [lsort -real -index 0 $taken] [list [list $die_height $die_height]]] {
    lassign $span bottom top
    if {$bottom - $low > [lindex $best 1] - [lindex $best 0]} { set best [list $low $bottom] }
    set low [expr {max($low, $top)}]
  }
  lassign $macro_halo halo_x halo_y
  lassign $best low high
  list [expr {$low + $halo_y}] [expr {$high - $halo_y}]
}

proc fence_box {name x1 y1 x2 y2 insts} {
  if {![llength $insts]} return
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "fence $name: [llength $insts] cells in [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"
}

# Return registers and request queues in the centre. A lane's return from
# a record group on the far side of the log crosses it in two cycles, so
# that group's return registers stand about halfway, in the centre's free
# band: the west lanes' at its west end and the east lanes' at its east
# end, each in the half of the band on its pins' side. The header's return
# registers and flags join them, since left beside the header they stood
# 300 um from the pins, beyond what the output budget covers. The near
# groups' return registers are left to the placer. The request
# queues stand in the middle of the band, next to the header's arbiter,
# whose grant selects their entries and which every group's arbiter copy
# reads: at the lane's pins they left the grant to cross half the log
# after the arbiter (run 59, 224 queue ends at -67.5 ps).
proc fence_returns_cfe_log {} {
  if {!$::return_fences} return
  lassign $::group_span(H) left right
  lassign [centre_band] low high
  set middle [expr {($low + $high) / 2}]
  set width $::return_fence_width
  set lanes [expr {[llength [bits ret_valid*]] / 4}]
  foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_slice\[(\d)\]\.u_slice\.g_lane\[(\d+)\]\.return_q} $name -> group lane]} {
      set west_lane [expr {$lane / $lanes < 2}]
      if {$west_lane == ($group >= 2)} { lappend returns([expr {$lane / $lanes}]) $inst }
    } elseif {[regexp {^u_header\.(g_lane\[(\d+)\]\.return_q|lane_(valid|lapped)\[(\d+)\])} $name -> - lane - flag_lane]} {
      if {$lane eq ""} { set lane $flag_lane }
      lappend returns([expr {$lane / $lanes}]) $inst
    } elseif {[regexp {^g_queue\[(\d+)\]\.u_queue\.} $name -> lane] &&
               [string match DFF* [[$inst getMaster] getName]]} {
      lappend queues([expr {$lane / $lanes}]) $inst
    }
  }
  foreach reader [lsort -integer [array names returns]] {
    set upper  [expr {$reader % 2 == 0}]
    set y1 [expr {$upper ? $middle + 0.5 : $low}]
    set y2 [expr {$upper ? $high : $middle - 0.5}]
    if {$reader < 2} {
      set x1 [expr {$left + 2.0}]
      set x2 [expr {$left + 2.0 + $width}]
    } else {
      set x1 [expr {$right - 2.0 - $width}]
      set x2 [expr {$right - 2.0}]
    }
    fence_box return_reader$reader $x1 $y1 $x2 $y2 $returns($reader)
  }
  set centre [expr {($left + $right) / 2}]
  foreach reader [lsort -integer [array names queues]] {
    set upper  [expr {$reader % 2 == 0}]
    set y1 [expr {$upper ? $middle + 0.5 : $low}]
    set y2 [expr {$upper ? $high : $middle - 0.5}]
    set x1 [expr {$reader < 2 ? $centre - $width : $centre + 0.5}]
    set x2 [expr {$reader < 2 ? $centre - 0.5 : $centre + $width}]
    fence_box queue_reader$reader $x1 $y1 $x2 $y2 $queues($reader)
  }
}

# Boxes of a corridor over a span: the corridor's full height beside any
# macro that stands in it, and the strip between the row and such a macro
# over it. Returns {x1 y1 x2 y2} boxes.
proc corridor_boxes {x1 x2 y1 y2} {
  global macro_halo
  lassign $macro_halo halo_x halo_y
  set blocks {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$right <= $x1 || $left >= $x2 || $top <= $y1 || $bottom >= $y2} continue
    lappend blocks [list $left $bottom $right $top]
  }
  if {![llength $blocks]} { return [list [list $x1 $y1 $x2 $y2]] }
  set left 1e30
  set right -1e30
  set low $y2
  set high $y1
  foreach block $blocks {
    lassign $block bx1 by1 bx2 by2
    set left  [expr {min($left, $bx1 - $halo_x)}]
    set right [expr {max($right, $bx2 + $halo_x)}]
    set low   [expr {min($low, $by1 - $halo_y)}]
    set high  [expr {max($high, $by2 + $halo_y)}]
  }
  set boxes {}
  if {$left > $x1} { lappend boxes [list $x1 $y1 [expr {min($left, $x2)}] $y2] }
  if {$right < $x2} { lappend boxes [list [expr {max($right, $x1)}] $y1 $x2 $y2] }
  set strip_x1 [expr {max($left, $x1)}]
  set strip_x2 [expr {min($right, $x2)}]
  if {$low - $y1 > 2.0} { lappend boxes [list $strip_x1 $y1 $strip_x2 $low] }
  if {$y2 - $high > 2.0} { lappend boxes [list $strip_x1 $high $strip_x2 $y2] }
  return $boxes
}

proc fence_boxes {name boxes insts} {
  if {![llength $insts]} return
  set region [odb::dbRegion_create [block] $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "fence $name: [llength $insts] cells in [llength $boxes] boxes, [join [lmap box $boxes {format {%.1f %.1f %.1f %.1f} {*}$box}] {; }]"
}

# Row layouts: each record group's lane registers in the corridor that
# faces their lane's reader, the north readers' above the row and the
# south readers' below it, over the group's own span, so that each corridor
# holds half the crossbar and carries its own readers' returns. The boxes
# stand at the corridor's far edge, so that the multiplexers, which the
# fences shut out, stand between them and the macros' read pins; each is as
# tall as keeps its flip-flops at lane_fence_density. The group's arbiter
# copy stands in a strip over the row, where the macros' address pins are.
proc fence_row_lanes {} {
  global macro_halo core_margin die_height
  lassign $macro_halo halo_x halo_y
  set lanes [expr {[llength [bits ret_valid*]] / 4}]
  lassign $::record_row_span row_low row_high
  set core_top [expr {$die_height - $core_margin}]
  foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_slice\[(\d)\]\.u_slice\.g_lane\[(\d+)\]\.lane_q} $name -> group lane]} {
      set upper [expr {($lane / $lanes) % 2 == 0}]
      lappend lane_regs($group,$upper) $inst
    } elseif {[regexp {^g_slice\[(\d)\]\.u_slice\.u_arbiter\.} $name -> group]} {
      lappend arbiters($group) $inst
    }
  }
  foreach group {0 1 2 3} {
    lassign $::group_span(S$group) left right
    set x1 [expr {$left + $halo_x}]
    set x2 [expr {$right - $halo_x}]
    foreach upper {1 0} {
      set insts $lane_regs($group,$upper)
      set need 0.0
      foreach inst $insts {
        lassign [macro_size $inst] width height
        set need [expr {$need + $width * $height / $::lane_fence_density}]
      }
      for {set band 4.0} {$band < 50.0} {set band [expr {$band + 1.0}]} {
        if {$upper} {
          set boxes [corridor_boxes $x1 $x2 [expr {$core_top - $band}] $core_top]
        } else {
          set boxes [corridor_boxes $x1 $x2 $core_margin [expr {$core_margin + $band}]]
        }
        set area 0.0
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          set area [expr {$area + ($bx2 - $bx1) * ($by2 - $by1)}]
        }
        if {$area >= $need} break
      }
      fence_boxes lanes_[expr {$upper ? "north" : "south"}]_S$group $boxes $insts
    }
    set strip [list [list $x1 [expr {$row_high + $halo_y}] $x2 [expr {$row_high + $halo_y + $::arbiter_strip}]]]
    fence_boxes arbiter_S$group $strip $arbiters($group)
  }
}

proc fence_registers_cfe_log {} {
  switch -- $::log_layout {
    middle_row   { fence_row_lanes }
    quarter_row  {}
    default      { fence_returns_cfe_log }
  }
  if {!$::lane_fences} return
  foreach prefix {g_slice[0] g_slice[1] g_slice[2] g_slice[3] u_header} {
    set registers {}
    foreach inst [[block] getInsts] {
      if {[regexp {^(g_slice\[\d\]|u_header)\..*g_lane\[(\d)\]\.lane_q\[} [plain_name $inst] -> owner lane] &&
          $owner eq $prefix} {
        dict lappend registers $lane $inst
      }
    }
    fence_lanes $prefix $registers
  }
}

# Reader: the map macros along the west edge, two to a facing pair, so
# that the east edge faces the log
proc place_macros_cfe_reader {} {
  global core_margin back_gap
  set maps [insts_of fakeram_256x128]
  set x $core_margin
  set x [place_pair [lrange $maps 0 1] $x]
  if {[llength $maps] > 2} {
    set x [place_pair [lrange $maps 2 3] [expr {$x + $back_gap}]]
  }
}

# Top: the log at the centre at full height below the north band, two
# readers at each end, the east pair mirrored so that every reader faces
# the log with its east edge
proc place_macros_cfe_top {} {
  global core_margin
  set core [[block] getCoreArea]
  set core_left  [microns [$core xMin]]
  set core_right [microns [$core xMax]]

  # Readers flush with the core's ends, the log centred between them, each
  # at the height that the platform gives (partition_y), where their lane
  # pins face each other. The south readers stand a channel above the
  # core's edge, where their record pins meet the top's.
  global partition_y track_period
  lassign [macro_size [[block] findInst u_reader0]] reader_width reader_height
  set west_x  $core_left
  set east_x  [expr {$core_right - $reader_width}]
  set log [[block] findInst u_log]
  lassign [macro_size $log] log_width log_height
  set log_x [expr {($core_left + $core_right - $log_width) / 2}]
  foreach {name x orient} [list u_reader0 $west_x R0 u_reader1 $west_x R0 \
      u_reader2 $east_x MY u_reader3 $east_x MY u_log $log_x R0] {
    set y [dict get $partition_y $name]
    set periods [expr {$y / $track_period}]
    if {abs($periods - round($periods)) > 1e-6} { error "$name at y $y, off the track period" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  puts "channels beside the log: [format %.2f [expr {$log_x - $west_x - $reader_width}]] um"
}
