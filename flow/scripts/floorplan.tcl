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
# Pin shapes reach 0.4 um into the die, so that the router can drop its
# vias to them off the outermost track, where vias to neighbouring pins on
# the other layer broke spacing.
set_pin_length -hor_length 0.4 -ver_length 0.4

# A partition's M6 supply straps run out to its side edges, and signal
# pins beside their ends broke end-of-line spacing. Pins keep 0.4 um off
# each strap, which stands 0.288 um wide at m6_offset above the core's
# bottom and then every M6 pitch, as the grid places it.
set exclusions {}
if {$grid_top_layer eq "M6"} {
  for {set low [expr {$core_margin + $m6_offset}]} {$low < $die_height} {set low [expr {$low + $m6_pitch}]} {
    set band "[expr {$low - 0.4}]-[expr {$low + 0.288 + 0.4}]"
    lappend exclusions -exclude left:$band -exclude right:$band
  }
}

if {[llength [info procs pin_exclusions_$level]]} { lappend exclusions {*}[pin_exclusions_$level] }

place_pins_$level
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v {*}$exclusions
if {[llength [info procs align_pins_$level]]} { align_pins_$level }

# Register fences that follow the pins
if {[llength [info procs fence_registers_$level]]} { fence_registers_$level }

report_design_area
close_stage 1_floorplan.odb
