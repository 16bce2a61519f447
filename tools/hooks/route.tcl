# ============================================================================
# route.tcl : router-specific steps of the detailed route stage
# ============================================================================

# Repair on extracted wires, with the router taking up each round's changes
proc routed_repair {} {
  global setup_margin hold_margin rcx_rules route_time_limit
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -hold_args [list -max_buffer_percent 50] \
    -route_args [list -droute_time_limit $route_time_limit]
}

# Count of wiring faults left by the router
proc wiring_faults {} {
  check_wiring
}

# Timing ECO on the routed database: further rounds on extracted wires that
# keep any gain, and may move the clocks of late registers
# A level with eco_exact set has every net priced exactly in each round:
# on the reader the selective extraction read setup 15 ps better than the
# full one, so the rounds stopped short.
# eco_setup_margin (ps, default 2) is the setup slack that the rounds aim at.
# eco_area_weight, where a level sets it, is the share of cell area that the
# rounds may pay for 1% of the period (the repair's own price is 2.8%).
# A level with eco_hold set mends hold after the rounds, on the router's
# wires, so its rounds skip hold: in them the top's repair put 2,019 hold
# buffers on five ends 0.08 ps short, gained nothing and stopped the stage
# at the buffer cap (RSZ-0060, on the log's views of run 96).
proc routed_eco {} {
  global hold_margin rcx_rules route_time_limit eco_exact eco_setup_margin eco_area_weight eco_hold
  if {[info exists eco_area_weight]} { set_opt_config -area_per_period $eco_area_weight }
  set extract [list -ext_model_file $rcx_rules]
  if {[info exists eco_exact] && $eco_exact} { lappend extract -exact }
  set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 2}]
  set hold [list -hold_args [list -max_buffer_percent 10]]
  if {[info exists eco_hold] && $eco_hold} { set hold [list -skip_hold] }
  repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin $margin -hold_margin $hold_margin \
    -extract_args $extract {*}$hold \
    -route_args [list -droute_time_limit $route_time_limit]
}
