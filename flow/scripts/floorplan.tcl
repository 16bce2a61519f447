# ============================================================================
# floorplan.tcl : outline, macros, rows, taps and pins
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

read_lefs
read_libs
read_verilog $run_dir/synth.v
link_design $level
read_constraints

# Outline
set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_file

# Macros
place_macros_$level
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows cut around macros, with taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Pins
place_pins_$level
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

report_design_area
close_stage 1_floorplan.odb
