# ============================================================================
# repair.tcl : repair-specific settings of the placement stage
# ============================================================================

# Price of area in the setup repair, for a level that sets
# repair_area_weight (the share of cell area worth 1% of the period)
proc set_repair_pricing {} {
  global repair_area_weight
  if {[info exists repair_area_weight]} { set_opt_config -area_per_period $repair_area_weight }
}
