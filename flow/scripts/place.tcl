# ============================================================================
# place.tcl : global placement, timing driven
# ============================================================================

source flow/scripts/load.tcl
open_stage 3_pdn.odb

set_routing_layers -signal $routing_layers
set_dont_use $layout_dont_use

# Buffers from synthesis are rebuilt by the placer's repair
global_placement -timing_driven -density $place_density

# Register fences steer the global placement only. The legalizer would keep
# every other cell out of them, repair buffers too.
foreach group [[block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[block] getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
report_design_area
report_worst_slack -max
close_stage 4_place.odb
