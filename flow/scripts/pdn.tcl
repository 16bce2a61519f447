# ============================================================================
# pdn.tcl : power grid
# ============================================================================

source flow/scripts/load.tcl
open_stage 2_scan_swap.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$grid_top_layer eq "M6"} {
  # Partition grid, M1 to M6 with its supply pins on M6
  # M6 straps at half the stock density leave tracks for the returns.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Record and map macros take the core grid's M5 through their M4 rails.
  # A level whose macros stand on its strap grid keeps the core straps up
  # to their edges.
  set grid_halo [expr {[info exists macro_x_grid] ? 0.0 : 1.0}]
  define_pdn_grid -name records -macro -cells {fakeram_256x128} -halo $grid_halo
  add_pdn_connect -grid records -layers {M4 M5}

  # Header and table macros carry wider M5 straps, as their rails are
  # shorter and their current per um higher
  define_pdn_grid -name headers -macro -cells {fakeram_256x64 fakeram7_256x32} -halo $grid_halo
  add_pdn_stripe -grid headers -layer M5 -width $m5_width_macro -spacing 0.12 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid headers -layers {M4 M5}
  add_pdn_connect -grid headers -layers {M5 M6}
} else {
  source flow/scripts/pdn_top.tcl
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
close_stage 3_pdn.odb
