# ============================================================================
# cfe_top.ports.sdc : top level port budgets by interface
# ============================================================================

# Reset
set_input_delay 0 -clock core_clk [get_ports rst_n]
# rst_n is asynchronous and enters only the two-stage reset synchronizer,
# so its wire gets a bound of one period in place of a budget.
set_max_delay $::period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage may go metastable, so no hold check holds.
set_false_path -hold -from [get_ports rst_n]

# Update input, north edge
input_budget  0.40 [get_ports {in_valid in_data[*]}] 0
output_budget 0.45 [get_ports in_ready] 0

# Record outputs, south edge
output_budget 0.45 [get_ports {rec0_* rec1_* rec2_* rec3_*}] 0
# The top bit of a record's tag is always 0, since log positions have 15
# bits, and each reader drives it from a tie cell that its view does not
# time.
set_case_analysis 0 [get_ports {rec0_data[575] rec1_data[575] rec2_data[575] rec3_data[575]}]

# Credit returns, south edge
input_budget 0.50 [get_ports {cred0_* cred1_* cred2_* cred3_*}] 0

# Scan, west end
input_budget  0.50 [get_ports {scan_in[*]}] 0
output_budget 0.50 [get_ports {scan_out[*]}] 0
if {$::mode eq "func"} {
  # In functional mode scan_en at 0 deselects every scan input, so what
  # the scan inputs carry is never captured; the wire to the far readers
  # gets four periods.
  set_multicycle_path -setup 4 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 3 -from [get_ports {scan_in[*]}]
  # In functional mode no one reads the scan outputs, whose chains end in
  # the partitions up to the die's length from the west end.
  set_false_path -to [get_ports {scan_out[*]}]
}
