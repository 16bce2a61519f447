# ============================================================================
# load.tcl : views, checkpoints and constraints for every stage
# ============================================================================

set level   $::env(LEVEL)
set run_dir $::env(RUN_DIR)
source flow/platform.cfg.tcl
source flow/$level.cfg.tcl

# Physical views
proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs hardened_blocks
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach block $hardened_blocks { read_lef build/$block/$block.lef }
}

# Timing views at the slow corner
proc read_libs {} {
  global macro_libs hardened_blocks
  foreach lib [corner_libs SS] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
  foreach block $hardened_blocks { read_liberty build/$block/$block.SS.lib }
}

# Timing views at the slow and fast corners, from the clock tree on
proc read_corner_libs {} {
  global macro_libs hardened_blocks
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    foreach block $hardened_blocks { read_liberty -corner $corner build/$block/$block.$tag.lib }
  }
}

# Constraints and wire values
proc read_constraints {{mode func}} {
  global level rc_file
  read_sdc constraints/$level.$mode.sdc
  source $rc_file
}

# Register whose clock arrival the port budgets count from, as the
# constraints just read chose it
proc write_reference_pin {path} {
  set file [open $path w]
  set at [lsearch -exact $::outside -reference_pin]
  puts $file [expr {$at < 0 ? "none" : [get_full_name [lindex $::outside $at+1]]}]
  close $file
}

# Repair scope
# A level may leave paths whose delay lies inside a block out of its setup
# repair (repair_skip_through, pin patterns), for the session only: no cell
# of the level can mend them, and the repair spends its passes on them
# ahead of the level's own paths. The constraints keep every path.
proc with_repair_scope {script} {
  global repair_skip_through
  set skipped {}
  if {[info exists repair_skip_through]} {
    foreach pattern $repair_skip_through { lappend skipped {*}[get_pins $pattern] }
  }
  if {[llength $skipped]} { set_false_path -setup -through $skipped }
  uplevel 1 $script
  if {[llength $skipped]} { unset_path_exceptions -setup -through $skipped }
}

proc repair_setup {margin} {
  with_repair_scope [list repair_timing -setup -setup_margin $margin]
}

# One stage's checkpoint in, the next one out. Behind the tree both
# corners are loaded, and the constraints are read once the wires are
# estimated, since the port budgets then count from the register nearest
# the mean clock arrival, which an unwired tree would misplace.
proc open_stage {checkpoint {tree 0}} {
  global run_dir rc_file
  read_db $run_dir/$checkpoint
  if {$tree} {
    read_corner_libs
    source $rc_file
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
  } else {
    read_libs
  }
  read_constraints
  if {$tree} { set_wire_rc -clock -layer M5 }
}

proc close_stage {checkpoint} {
  global run_dir
  write_db $run_dir/$checkpoint
}

proc block {} { ord::get_db_block }

proc insts_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# Threshold mix of the logic cells, held under the SLVT cap
proc write_vt_share {path} {
  set count(all) 0
  foreach flavour {R L SL} { set count($flavour) 0 }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      incr count($flavour)
      incr count(all)
    }
  }
  set file [open $path w]
  foreach flavour {R L SL} {
    puts $file [format "%-3s %7d %6.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / max(1, $count(all))}]]
  }
  close $file
}

# Port buffers that repair took out
# Sign-off wants a buffer between every switching port and the logic, and
# setup repair at global route removed one (the reader's cfg_data[63]).
proc restore_port_buffers {cell} {
  set count 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [lindex $masters 0]]} continue
    } else {
      set driver [lsearch -inline -regexp [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : ""} }] {.}]
      if {[string match BUF* $driver] || [string match TIE* $driver]} continue
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer_$count -net_name port_net_$count
    puts "port buffer: [$bterm getName]"
    incr count
  }
  return $count
}
