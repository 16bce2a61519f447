# ============================================================================
# cfe_log.ports.sdc : log partition port budgets by interface
# ============================================================================
# Shares follow the partition budget table of the specification.

# Reset from the top's reset register
input_budget 0.35 [get_ports rst_n]

# Update from the top's input register
input_budget  0.45 [get_ports {upd_valid upd_key[*] upd_seq[*] upd_record[*]}]
output_budget 0.55 [get_ports upd_ready]

# Head broadcast to the readers, whose wire runs in the top
output_budget 0.65 [get_ports {head[*]}]

# Lane requests from the readers
input_budget  0.30 [get_ports {req_valid[*] req_pos[*]}]
output_budget 0.38 [get_ports {req_hold[*]}]

# Lane returns, wire inside the log
output_budget 0.30 [get_ports {ret_valid[*] ret_entry_valid[*] ret_lapped[*] ret_type[*] ret_key[*] ret_seq[*] ret_record[*]}]

# Scan
input_budget  0.50 [get_ports {scan_in[*]}] 0
output_budget 0.50 [get_ports {scan_out[*]}] 0
