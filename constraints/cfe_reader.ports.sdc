# ============================================================================
# cfe_reader.ports.sdc : reader partition port budgets by interface
# ============================================================================
# Shares follow the partition budget table of the specification.

# Reset from the top's reset register
input_budget 0.35 [get_ports rst_n]

# Head broadcast from the log
input_budget 0.70 [get_ports {head[*]}]

# Configuration bus from the top's decoder
input_budget  0.70 [get_ports {cfg_valid cfg_kind[*] cfg_sub[*] cfg_row[*] cfg_beat[*] cfg_data[*]}]
output_budget 0.60 [get_ports ready]

# Lane requests to the log
output_budget 0.72 [get_ports {req_valid[*] req_pos[*]}]
input_budget  0.67 [get_ports {req_hold[*]}]

# Lane returns from the log
# The returns take their hold margin here, 13 ps after the mean arrival
# where the log's outputs hold for 34 ps, since at the top the 8 ps of hold
# uncertainty and the offset between the partitions' trees failed 1,777
# return bits, and their hold buffers could stand only in the channels.
input_budget 0.75 [get_ports {ret_valid[*] ret_entry_valid[*] ret_lapped[*] ret_type[*] ret_key[*] ret_seq[*] ret_record[*]}] 13

# Record output and credit return, straight to the top's south pins; the
# north readers' records cross the south readers on M7
# These meet the chip's own ports, whose hold budget is 0, so they take
# that budget too. At 34 ps the records carried two hold buffers each
# (60 ps at the slow corner) and missed setup by 7 ps.
output_budget 0.70 [get_ports {rec_valid rec_sub[*] rec_data[*]}] 0
input_budget  0.55 [get_ports {cred_valid cred_sub[*]}] 0

# Scan
input_budget  0.50 [get_ports {scan_in[*]}] 0
output_budget 0.50 [get_ports {scan_out[*]}] 0
