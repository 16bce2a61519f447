# ============================================================================
# top_drop.tcl : static drop of the top's grid, partitions spread
# ============================================================================
# Each partition's power is drawn at the V6 cuts that join the top's M7
# straps to its M6 supply pins, every cut taking the binned power nearest
# to it (MODE spread), or at the partition as one instance (MODE point),
# which is how the sign-off command's solver takes a hardened block.
# LOAD_SCALE, 1 unless set, scales the partitions' power for the check's
# bad case.

set dir   $::env(DROP_DIR)
set mode  $::env(MODE)
set scale [expr {[info exists ::env(LOAD_SCALE)] ? $::env(LOAD_SCALE) : 1.0}]
foreach lef $::env(LEFS) { read_lef $lef }
read_lef $dir/taps.lef
read_liberty $dir/taps.lib
read_def $::env(TOP_DEF)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

# Kit resistances
# Ohms a square from the platform's values per um of minimum width, with
# M8 and M9 at M7's figure, and ohms a cut.
foreach {layer per_um width} {M1 70.4175 0.018 M2 46.2311 0.018 M3 36.3251 0.018 M4 20.3083 0.024
                               M5 19.3005 0.024 M6 11.8619 0.032 M7 12.5311 0.032 M8 12.5311 0.032
                               M9 12.5311 0.032} {
  [$tech findLayer $layer] setResistance [expr {$per_um * $width}]
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# Top cells
set file [open $dir/top_cells.txt]
while {[gets $file line] >= 0} {
  lassign $line name watts
  if {[$block findInst $name] eq "NULL"} { error "no instance $name in the top's DEF" }
  set_pdnsim_inst_power -inst $name -power $watts
}
close $file

proc read_loads {path} {
  set points {}
  set file [open $path]
  while {[gets $file line] >= 0} { lappend points $line }
  close $file
  return $points
}

# V6 cuts of a net inside a box, as {x y} in database units
proc cuts_over {net box} {
  set cuts {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      lassign [$shape getViaXY] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend cuts [list $x $y] }
    }
  }
  lsort -unique $cuts
}

# Partitions
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![file exists $dir/[$master getName].loads]} continue
  set points [read_loads $dir/[$master getName].loads]
  set total 0.0
  set points [lmap point $points { lreplace $point 2 2 [expr {[lindex $point 2] * $scale}] }]
  foreach point $points { set total [expr {$total + [lindex $point 2]}] }
  if {$mode eq "point"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $total
    puts "load [$inst getName]: [format %.1f [expr {$total * 1e3}]] mW at one point"
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  lassign [$inst getLocation] origin_x origin_y
  set flipped [expr {[$inst getOrient] eq "MY"}]
  if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName] stands in [$inst getOrient], which the check does not map" }
  set width [$master getWidth]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set cuts [cuts_over $net [$inst getBBox]]
    if {![llength $cuts]} { error "no V6 cut of $net_name over [$inst getName]" }
    set xs [lsort -integer -unique [lmap cut $cuts { lindex $cut 0 }]]
    set ys [lsort -integer -unique [lmap cut $cuts { lindex $cut 1 }]]
    array unset standing
    foreach cut $cuts { set standing([join $cut ,]) 1 }
    array unset load

    # Each bin to the nearest cut, searched over the grid lines around it
    foreach point $points {
      lassign $point px py watts
      set px [expr {round($px * $dbu)}]
      if {$flipped} { set px [expr {$width - $px}] }
      set x [expr {$origin_x + $px}]
      set y [expr {$origin_y + round($py * $dbu)}]
      set best {}
      set nearest 1e30
      set column [lsearch -bisect -integer $xs $x]
      set row [lsearch -bisect -integer $ys $y]
      for {set i [expr {$column - 1}]} {$i <= $column + 2} {incr i} {
        if {$i < 0 || $i >= [llength $xs]} continue
        for {set j [expr {$row - 1}]} {$j <= $row + 2} {incr j} {
          if {$j < 0 || $j >= [llength $ys]} continue
          set key "[lindex $xs $i],[lindex $ys $j]"
          if {![info exists standing($key)]} continue
          set distance [expr {hypot([lindex $xs $i] - $x, [lindex $ys $j] - $y)}]
          if {$distance < $nearest} { set nearest $distance; set best $key }
        }
      }
      if {$best eq {}} { error "no V6 cut of $net_name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) in [$inst getName]" }
      if {![info exists load($best)]} { set load($best) 0.0 }
      set load($best) [expr {$load($best) + $watts}]
    }

    set tap_master [[ord::get_db] findMaster LOAD_$net_name]
    foreach key [array names load] {
      lassign [split $key ,] x y
      set tap [odb::dbInst_create $block $tap_master "load_[incr taps]"]
      $tap setLocation [expr {$x - 32}] [expr {$y - 32}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$tap getName] -power $load($key)
    }
    puts "load [$inst getName] $net_name: [format %.1f [expr {$total * 1e3}]] mW over [array size load] of [llength $cuts] V6 cuts"
  }
}

# Drop of each supply, fed at the top's M7 supply pins
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -voltage_file $dir/$mode.$net.csv
}
