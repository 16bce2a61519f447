# ============================================================================
# abstract.tcl : a partition's LEF and timing view for the top
# ============================================================================
# One session for each corner, as a view written with several corners
# loaded takes the slow clock-to-output.

source flow/scripts/load.tcl
set corner $::env(CORNER)
read_db $run_dir/7_place.odb
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# The view goes without the port drivers, which the top's own cells replace
set ::port_drivers 0
read_constraints
estimate_parasitics -placement

if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $run_dir/$level.lef }
write_timing_model -library_name ${level}_$corner $run_dir/$level.$corner.lib
