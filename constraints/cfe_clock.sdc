# ============================================================================
# cfe_clock.sdc : core clock, mode, variation and port electrical setting
# ============================================================================
# Read by each LEVEL.MODE.sdc after it sets period and mode.

# Core clock
create_clock -name core_clk -period $::period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $::period)}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
if {$::mode eq "shift"} {
  # Shift mode: scan_en at 1 selects every flop's scan input, holds the
  # macro enables off and forces the clock gates open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode times capture, with every flop on its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays and checks
# get twice the derate of the cells around them.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_check $typical_only
}

# Port drivers and loads
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Each budget is the share of the period spent outside this level, counted
# from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set ::outside [at_mean_arrival core_clk]

# Hold budgets
# Every functional port of a partition is driven from, or drives, a
# register of the level beyond it, whose clock-to-output and wire take more
# than 34 ps at the fast corner (5% of the functional period, in every
# mode). An input therefore changes no earlier than that after the mean
# clock arrival, and an output holds its value at least that long. Scan
# ports join chain ends, which may be flop to flop, and get none.
set ::hold_budget 34

proc input_budget {share ports {hold -1}} {
  if {$hold < 0} { set hold $::hold_budget }
  set_input_delay {*}$::outside -max [expr {$share * $::period}] $ports
  set_input_delay {*}$::outside -min $hold $ports
}

proc output_budget {share ports {hold -1}} {
  if {$hold < 0} { set hold $::hold_budget }
  set_output_delay {*}$::outside -max [expr {$share * $::period}] $ports
  set_output_delay {*}$::outside -min [expr {-$hold}] $ports
}
