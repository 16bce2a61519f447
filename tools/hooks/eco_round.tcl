# ============================================================================
# eco_round.tcl : router-specific repair of one timing ECO round
# ============================================================================
# repair_routed_timing takes rounds of setup and hold repair on extracted
# wires, routes what each changed, and undoes a round that loses. The ECO
# allows sizing, threshold swaps, buffering and moves of data cells only,
# so the setup repair gets no pin swaps (-skip_pin_swap), no gate copies
# (-skip_gate_cloning), no rebuilt logic (-skip_remap), no copied
# registers (-copy_registers off), no new placement (-skip_placing_again)
# and no last-gasp steps, which change the clock tree (-skip_last_gasp);
# and the call takes neither -all_gains nor -more_rounds, whose rounds
# move the clocks of late registers.
# eco_area_weight, where a level sets it, is the share of cell area that
# the rounds may pay for 1% of the period; eco_hold_margin is the hold
# slack that they keep (the base's hold margin where unset).
proc eco_repair_round {margin extract} {
  global hold_margin route_time_limit eco_rounds eco_area_weight eco_hold_margin
  set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 4}]
  set hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
  if {[info exists eco_area_weight]} { set_opt_config -area_per_period $eco_area_weight }
  repair_routed_timing -rounds $rounds -setup_margin $margin -hold_margin $hold \
    -extract_args $extract \
    -repair_args [list -skip_pin_swap -skip_gate_cloning -skip_remap -skip_last_gasp \
                    -skip_placing_again -copy_registers off] \
    -hold_args [list -max_buffer_percent 10] \
    -route_args [list -droute_time_limit $route_time_limit]
}
