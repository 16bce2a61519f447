# ============================================================================
# handoff.tcl : hand-off views of one level and revision
# ============================================================================
# TASK=view writes the timing view at CORNER (and the LEF at SS), TASK=sdc
# the constraints of MODE as one flat file. Each runs in a session of its
# own, so that no view takes another corner's delays.

source flow/scripts/load.tcl
set task     $::env(TASK)
set out_dir  $::env(OUT_DIR)
set sdc_dir  $::env(SDC_DIR)

proc read_constraints {{mode func}} {
  global level rc_file sdc_dir
  read_sdc $sdc_dir/$level.$mode.sdc
  source $rc_file
}

read_db $run_dir/final.odb

# Timing view without the port drivers, which the chip's own cells
# replace, on the final extraction with the clock propagated
if {$task eq "view"} {
  set corner $::env(CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
  foreach block $hardened_blocks { read_liberty build/$block/$block.$corner.lib }
  set ::port_drivers 0
  set ::clock_tree_built 1
  read_spef $run_dir/final.spef
  read_constraints
  if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef }
  write_timing_model -library_name ${level}_$corner $out_dir/$level.$corner.lib
}

# Constraints of one mode, with the port drivers, in the final timing's
# session: both corners and the extraction are read first, since the port
# budgets count from a register chosen by its clock arrival, which the
# unwired tree misplaces.
if {$task eq "sdc"} {
  set mode $::env(MODE)
  read_corner_libs
  read_spef $run_dir/final.spef
  set ::clock_tree_built 1
  read_constraints $mode
  write_reference_pin $out_dir/$level.$mode.reference.txt
  write_sdc $out_dir/$level.$mode.sdc
}
