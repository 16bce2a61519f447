# ============================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ============================================================================

source flow/scripts/load.tcl
read_db $run_dir/11_eco.odb

# Database and DEF first, since extraction drops the router's patches
write_db      $run_dir/final.odb
write_def     $run_dir/final.def
write_verilog $run_dir/final.v
write_vt_share $run_dir/final_vt.txt

# Extracted timing at both corners, with the constraints read behind the
# extraction as sign-off reads them
read_corner_libs
source $rc_file
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef
set ::clock_tree_built 1
read_constraints
write_reference_pin $run_dir/final_reference.txt
set report $run_dir/final_timing.txt
report_worst_slack -max > $report
report_tns              >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area > $run_dir/final_area.txt

# Clock insertion delay, at the level's own registers and at each
# hardened block's clock pin. The pin's own arrival property takes the
# later edge, which is the falling one, so the rising edge is named.
set file [open $run_dir/final_clock.txt w]
foreach corner {slow fast} {
  puts $file "mean clock arrival $corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/clk]
  puts $file "[$inst getName]/clk rise [format %.1f [get_property $pin arrival_max_rise]]"
}
close $file

# Latency and skew a corner at a time, since over both corners the early
# end is a fast-corner pin and the late end a slow-corner one
foreach corner {slow fast} {
  set file [open $run_dir/final_clock.txt a]
  puts $file "\ncorner $corner"
  close $file
  report_clock_latency -corner $corner >> $run_dir/final_clock.txt
  report_clock_skew -corner $corner    >> $run_dir/final_clock.txt
}
