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

# Constraints and wire values
proc read_constraints {{mode func}} {
  global level rc_file
  read_sdc constraints/$level.$mode.sdc
  source $rc_file
}

# One stage's checkpoint in, the next one out
proc open_stage {checkpoint} {
  global run_dir
  read_db $run_dir/$checkpoint
  read_libs
  read_constraints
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
