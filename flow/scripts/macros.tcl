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

# A pair of columns facing each other across a pin channel, from x;
# each column stacks its macros from the core's top and bottom edges,
# north half facing down and south half facing up.
proc place_pair {insts x} {
  global core_margin die_height pin_channel
  set count [llength $insts]
  set per_column [expr {$count / 2}]
  lassign [macro_size [lindex $insts 0]] width height
  set core_top [expr {$die_height - $core_margin}]
  foreach column {0 1} {
    set column_x [expr {$x + $column * ($width + $pin_channel)}]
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
  expr {$x + 2 * $width + $pin_channel}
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

# Log: record groups S0 S1 west of the centre, S2 S3 east, with the header
# and table columns and the control logic between them
proc place_macros_cfe_log {} {
  global core_margin die_width pin_channel back_gap
  set records [insts_of fakeram_256x128]
  set headers [insts_of fakeram_256x64]
  set tables  [insts_of fakeram7_256x32]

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

  lassign [macro_size [lindex $records 0]] record_width
  lassign [macro_size [lindex $headers 0]] header_width
  lassign [macro_size [lindex $tables 0]] table_width
  set group_width  [expr {4 * $record_width + 2 * $pin_channel + $back_gap}]
  set header_width [expr {2 * $header_width + $pin_channel}]
  set table_width  [expr {2 * $table_width + $pin_channel}]
  set used [expr {4 * $group_width + $header_width + $table_width}]
  set gap [expr {($die_width - 2 * $core_margin - $used) / 7.0}]

  set x [expr {$core_margin + $gap}]
  foreach level {0 1} {
    set x [place_pair [lrange $group($level) 0 3] $x]
    set x [place_pair [lrange $group($level) 4 7] [expr {$x + $back_gap}]]
    set ::group_span(S$level) [list [expr {$x - $group_width}] $x]
    set x [expr {$x + $gap}]
  }
  set centre_start $x
  set x [place_pair $headers $x]
  set x [expr {$x + $gap}]
  set x [place_pair $tables $x]
  set ::group_span(H) [list $centre_start $x]
  set x [expr {$x + $gap}]
  foreach level {2 3} {
    set x [place_pair [lrange $group($level) 0 3] $x]
    set x [place_pair [lrange $group($level) 4 7] [expr {$x + $back_gap}]]
    set ::group_span(S$level) [list [expr {$x - $group_width}] $x]
    set x [expr {$x + $gap}]
  }

  # Group spans, for the top's input pins above each group
  global run_dir
  set file [open $run_dir/group_span.tcl w]
  foreach name [lsort [array names ::group_span]] { puts $file [list set group_span($name) $::group_span($name)] }
  close $file
}

# Reader: the four map macros along the west edge, two facing pairs, so
# that the east edge faces the log
proc place_macros_cfe_reader {} {
  global core_margin back_gap
  set maps [insts_of fakeram_256x128]
  set x $core_margin
  set x [place_pair [lrange $maps 0 1] $x]
  set x [place_pair [lrange $maps 2 3] [expr {$x + $back_gap}]]
}

# Top: the log at the centre at full height below the north band, two
# readers at each end, the east pair mirrored so that every reader faces
# the log with its east edge
proc place_macros_cfe_top {} {
  global core_margin channel
  set core [[block] getCoreArea]
  set core_left  [microns [$core xMin]]
  set core_right [microns [$core xMax]]

  # Readers flush with the core's ends, the log centred between them
  lassign [macro_size [[block] findInst u_reader0]] reader_width reader_height
  set south_y $core_margin
  set north_y [expr {$south_y + $reader_height + $channel}]
  set west_x  $core_left
  set east_x  [expr {$core_right - $reader_width}]
  place_macro -macro_name u_reader0 -location [list $west_x $north_y] -orientation R0
  place_macro -macro_name u_reader1 -location [list $west_x $south_y] -orientation R0
  place_macro -macro_name u_reader2 -location [list $east_x $north_y] -orientation MY
  place_macro -macro_name u_reader3 -location [list $east_x $south_y] -orientation MY

  set log [[block] findInst u_log]
  lassign [macro_size $log] log_width log_height
  set log_x [expr {($core_left + $core_right - $log_width) / 2}]
  place_macro -macro_name u_log -location [list $log_x $core_margin] -orientation R0
  puts "channels beside the log: [format %.2f [expr {$log_x - $west_x - $reader_width}]] um"
}
