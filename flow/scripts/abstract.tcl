# ============================================================================
# abstract.tcl : a partition's LEF and timing view for the top
# ============================================================================
# One session for each corner, as a view written with several corners
# loaded takes the slow clock-to-output.

source flow/scripts/load.tcl
set corner $::env(CORNER)
set source $::env(SOURCE)
read_db $run_dir/$source
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# The view goes without the port drivers, which the top's own cells
# replace. Behind the tree its clock is propagated, so that the view
# carries the partition's insertion delay.
# The routed view reads the final stage's extraction into the timer, as
# extraction alone leaves the timer without wires: views written so gave
# the reader an insertion delay of 85 ps at the fast corner against 126 ps
# with the parasitics read, and every arc short of its wires.
set ::port_drivers 0
if {$source ne "7_place.odb"} { set ::clock_tree_built 1 }
if {$source eq "final.odb"} {
  read_spef $run_dir/final.spef
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}

if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $run_dir/$level.lef }
write_timing_model -library_name ${level}_$corner $run_dir/$level.$corner.lib

# Mean clock arrival at the registers behind the view's clock pin, which
# the top's clock feeds count from: 0 for a view of the placed database,
# whose clock is ideal
set file [open $run_dir/$level.$corner.mean w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file
