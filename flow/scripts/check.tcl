# ============================================================================
# check.tcl : constraints, macros and supplies of a placed level, for CI
# ============================================================================

source flow/scripts/load.tcl
set mode $::env(MODE)
read_db $run_dir/7_place.odb
read_libs
read_constraints $mode
estimate_parasitics -placement
set report $run_dir/check.$mode.txt

# Constraints: every endpoint timed
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
  -generated_clocks > $report

# Placement and macros
check_placement -verbose >> $report

# Supplies: every cell's supply pins on VDD and VSS, every shape joined
set open_supplies 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
set file [open $report a]
puts $file "open supply pins: $open_supplies"
close $file
check_power_grid -net VDD -error_file $run_dir/check_vdd.rpt
check_power_grid -net VSS -error_file $run_dir/check_vss.rpt
