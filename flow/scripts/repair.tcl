# ============================================================================
# repair.tcl : design rules and setup repair on the placement
# ============================================================================

source flow/scripts/load.tcl
open_stage 5_scan_stitch.odb

set_routing_layers -signal $routing_layers
set_dont_use $layout_dont_use
estimate_parasitics -placement

repair_design
set period [get_property [get_clocks core_clk] period]
repair_timing -setup -setup_margin [expr {0.01 * $period}]

report_design_area
close_stage 6_repair.odb
