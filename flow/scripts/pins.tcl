# ============================================================================
# pins.tcl : pin sides by interface for each level
# ============================================================================

# Names of the bits of a port bus, from the design
proc bits {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

# Bits first to last of a bus, by index
proc bus_range {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$bus\[$i\]" }
  return $names
}

proc pins_on {names region} {
  if {[llength $names]} { set_io_pin_constraint -pin_names $names -region $region }
}

# Return and request bits of one lane
proc lane_pins {lane} {
  set names [list "req_valid\[$lane\]" "req_hold\[$lane\]" "ret_valid\[$lane\]" \
    "ret_entry_valid\[$lane\]" "ret_lapped\[$lane\]"]
  foreach {bus width} {req_pos 15 ret_type 4 ret_key 12 ret_seq 32 ret_record 512} {
    lappend names {*}[bus_range $bus [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
  return $names
}

# Lanes a reader, from the width of the return-valid bus
proc lanes_per_reader {} {
  expr {[llength [bits ret_valid*]] / ([string match cfe_reader $::level] ? 1 : 4)}
}

# Lane pin slots
# Lane pins stand where the top joins them straight across the channel
# between the log and the reader: each reader lane pin and the log pin of
# the same lane on one top track and one layer. The slots are in the
# reader's coordinates, on every other M4 and M6 track of the top, in the
# lane's band of the reader's east edge: the middle half for one lane, and
# for more an equal share each, from the top down, of the part of the edge
# that faces the log from a north reader. An M6 slot keeps 0.4 um off
# every M6 strap pair that ends at or crosses the channel there: the
# reader's own, the log's as seen from a north and from a south reader,
# and the top's, which stand at the log's heights (pdn_top.tcl).
# Returns {layer y} pairs from the top of the band down.
proc lane_slots {lane lanes} {
  global partitions partition_y m6_pitch track_period
  set height [dict get $partitions cfe_reader height]
  if {$lanes == 1} {
    set low  [expr {$height / 4.0}]
    set high [expr {3.0 * $height / 4.0}]
  } else {
    # Up to the log's north edge as a north reader meets it
    set reach [expr {[dict get $partition_y u_log] + [dict get $partitions cfe_log height] - [dict get $partition_y u_reader0]}]
    set reach [expr {min($height, $reach)}]
    set high [expr {$reach - $lane * $reach / $lanes}]
    set low  [expr {$high - $reach / $lanes}]
  }
  set low  [expr {$low + 0.5}]
  set high [expr {$high - 0.5}]

  # Strap pair centres, reader coordinates
  set log_y [dict get $partition_y u_log]
  set straps {}
  foreach {owner shift} [list cfe_reader 0.0 \
      cfe_log [expr {$log_y - [dict get $partition_y u_reader0]}] \
      cfe_log [expr {$log_y - [dict get $partition_y u_reader1]}]] {
    set first [expr {$shift + [dict get $partitions $owner core_margin] + [dict get $partitions $owner m6_offset]}]
    set first [expr {$first - $m6_pitch * ceil(($first - $low) / $m6_pitch + 1)}]
    for {set centre $first} {$centre < $high + $m6_pitch} {set centre [expr {$centre + $m6_pitch}]} {
      lappend straps [expr {$centre - 0.144 - 0.4}] [expr {$centre + 0.384 + 0.144 + 0.4}]
    }
  }

  # Partitions stand on multiples of track_period, so top tracks are
  # reader tracks; every other track of the layer
  set slots {}
  foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
    for {set y [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
      set clear 1
      if {$layer eq "M6"} {
        foreach {from to} $straps {
          if {$y > $from && $y < $to} { set clear 0; break }
        }
      }
      if {$clear} { lappend slots [list $layer [format %.3f $y]] }
    }
  }
  lsort -real -decreasing -index 1 $slots
}

# Lane pins at their slots, on the given edge, y moved by shift (um)
proc place_lane_pins {lane names edge shift} {
  global die_width
  set slots [lane_slots $lane [lanes_per_reader]]
  if {[llength $slots] < [llength $names]} {
    error "lane $lane: [llength $names] pins, [llength $slots] slots"
  }
  set x [expr {$edge eq "left" ? 0.0 : $die_width}]
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot layer y
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y + $shift}]] \
      -pin_size [list 0.4 $width] -force_to_die_boundary
  }
}

# Log: update input on the north edge, record level k above group k, the
# header fields, head and control above the centre; lanes of the west
# readers on the west edge and of the east readers on the east edge, each
# at its reader's slots (reader 0 north-west, 1 south-west, 2 north-east,
# 3 south-east)
proc place_pins_cfe_log {} {
  global partition_y
  foreach level {0 1 2 3} {
    lassign $::group_span(S$level) left right
    pins_on [bus_range upd_record [expr {128 * $level}] [expr {128 * $level + 127}]] top:$left-$right
  }
  lassign $::group_span(H) left right
  pins_on [concat upd_valid upd_ready [bits upd_key*] [bits upd_seq*] [bits head*] \
    clk rst_n scan_en [bits scan_in*] [bits scan_out*]] top:$left-$right

  set lanes [lanes_per_reader]
  foreach reader {0 1 2 3} {
    set edge [expr {$reader < 2 ? "left" : "right"}]
    set shift [expr {[dict get $partition_y u_reader$reader] - [dict get $partition_y u_log]}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
      place_lane_pins $lane [lane_pins [expr {$reader * $lanes + $lane}]] $edge $shift
    }
  }
}

# Reader: lanes at their slots on the east edge, which faces the log, with
# requests, head and configuration in the rest of it; records and credits
# on the south edge
proc place_pins_cfe_reader {} {
  for {set lane 0} {$lane < [lanes_per_reader]} {incr lane} {
    place_lane_pins $lane [lane_pins $lane] right 0.0
  }
  pins_on [concat [bits head*] [bits cfg_*] ready clk rst_n scan_en [bits scan_in*] [bits scan_out*]] right:*
  pins_on [concat rec_valid [bits rec_sub*] [bits rec_data*] cred_valid [bits cred_sub*]] bottom:*
}

# Reader: the pin placer keeps the rest of the east edge's pins 0.4 um off
# the top's M6 strap pairs in the channel, which stand at the log's
# heights as seen from a north and from a south reader. A pin beside a
# strap end could be reached only from M7, and the router shorted there.
proc pin_exclusions_cfe_reader {} {
  global partitions partition_y m6_pitch die_height
  set log_y [dict get $partition_y u_log]
  set exclusions {}
  foreach reader {u_reader0 u_reader1} {
    set first [expr {$log_y - [dict get $partition_y $reader] + \
      [dict get $partitions cfe_log core_margin] + [dict get $partitions cfe_log m6_offset]}]
    set first [expr {$first - $m6_pitch * ceil($first / $m6_pitch)}]
    for {set centre $first} {$centre - 0.544 < $die_height} {set centre [expr {$centre + $m6_pitch}]} {
      set low  [expr {max(0.0, $centre - 0.144 - 0.4)}]
      set high [expr {min($die_height, $centre + 0.384 + 0.144 + 0.4)}]
      if {$high > $low} { lappend exclusions -exclude right:[format %.3f $low]-[format %.3f $high] }
    }
  }
  return $exclusions
}

# Top: update input on the north edge above the log, with record level k
# above log group k; records and credits of reader N on the south edge
# below reader N; clock, reset and scan on the west end
proc place_pins_cfe_top {} {
  global die_width
  set log_left [microns [lindex [[[block] findInst u_log] getLocation] 0]]
  source build/cfe_log/group_span.tcl
  foreach level {0 1 2 3} {
    lassign $group_span(S$level) left right
    pins_on [bus_range in_data [expr {128 * $level}] [expr {128 * $level + 127}]] \
      top:[expr {$log_left + $left}]-[expr {$log_left + $right}]
  }
  lassign $group_span(H) left right
  pins_on [concat in_valid in_ready [bus_range in_data 512 575]] \
    top:[expr {$log_left + $left}]-[expr {$log_left + $right}]

  foreach reader {0 1 2 3} {
    set inst [[block] findInst u_reader$reader]
    set left  [microns [lindex [$inst getLocation] 0]]
    set right [expr {$left + [microns [[$inst getMaster] getWidth]]}]
    pins_on [concat rec${reader}_valid [bits rec${reader}_sub*] [bits rec${reader}_data*] \
      cred${reader}_valid [bits cred${reader}_sub*]] bottom:$left-$right
  }
  # The clock enters in the north band, above the north-west reader, where
  # its trunk runs east
  set band_low [microns [[[[block] findInst u_reader0] getBBox] yMax]]
  pins_on clk left:[expr {$band_low + 1.0}]-[expr {$::die_height - 1.0}]

  # Reset and scan enter only where a wire can leave the west edge: the
  # north band above the north-west reader, the channel between the west
  # readers and the one under the south-west reader. Spread along the
  # whole edge, 188 of them stood beside the readers and had to climb
  # 1 um slots, which left the top's global route 1,375 gcell edges short
  # there (run 41). Each chain's two ports take the strip nearest its path.
  set north [[[block] findInst u_reader0] getBBox]
  set south [[[block] findInst u_reader1] getBBox]
  set strip(north)  "[expr {$band_low + 0.5}]-[expr {$::die_height - 0.5}]"
  set strip(middle) "[expr {[microns [$south yMax]] + 0.5}]-[expr {[microns [$north yMin]] - 0.5}]"
  set strip(south)  "0.5-[expr {[microns [$south yMin]] - 0.5}]"
  set names(north)  [list rst_n scan_en]
  set names(middle) {}
  set names(south)  {}
  foreach name [concat [bits scan_in*] [bits scan_out*]] {
    regexp {\[(\d+)\]$} $name -> chain
    # Ports 13 to 92 pass the readers' chains, 20 a reader in order,
    # after the log's 13
    set reader [expr {$chain >= 13 && $chain < 93 ? ($chain - 13) / 20 : -1}]
    switch -- $reader {
      0 - 3   { lappend names(middle) $name }
      1       { lappend names(south) $name }
      default { lappend names(north) $name }
    }
  }
  foreach side {north middle south} { pins_on $names($side) left:$strip($side) }
}

# Top: each record and credit pin straight below its reader's pin, on the
# nearest free M7 track, so that no wire turns in the strips under and
# between the readers. The south readers go first, the north readers'
# wires then take the next free track.
proc align_pins_cfe_top {} {
  set layer [[ord::get_db_tech] findLayer M7]
  set tracks [lsort -integer -unique [[[block] findTrackGrid $layer] getGridX]]
  set width [microns [$layer getWidth]]
  set taken {}
  foreach reader {1 3 0 2} {
    set inst [[block] findInst u_reader$reader]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(rec|cred)_(.*)$} $pin -> bus field]} continue
      set name "$bus${reader}_$field"
      if {[[block] findBTerm $name] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      set index [lsearch -bisect -integer $tracks $x]
      if {$index < 0} { set index 0 }
      for {set step 0} {$step < 64} {incr step} {
        set right [expr {$index + $step}]
        set left  [expr {$index - $step}]
        if {$right < [llength $tracks] && ![dict exists $taken $right]} { set index $right; break }
        if {$left >= 0 && ![dict exists $taken $left]} { set index $left; break }
      }
      dict set taken $index 1
      place_pin -pin_name $name -layer M7 -location [list [microns [lindex $tracks $index]] 0] \
        -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    }
  }
}
