# ============================================================================
# estimate_spef.tcl : placement-estimated parasitics of a level as SPEF
# ============================================================================

source flow/platform.cfg.tcl

# Views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { read_lef $lef }
foreach lib [concat [corner_libs SS] $macro_libs $::env(BLOCK_LIBS)] { read_liberty $lib }
read_def $::env(DEF)

# Wires as the flow estimates them at placement
source $rc_file
estimate_parasitics -placement -spef_file $::env(SPEF)
