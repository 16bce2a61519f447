# ============================================================================
# picture.tcl : layout picture from a DEF, for the run records
# ============================================================================
# openroad -exit flow/scripts/picture.tcl, with LEVEL, DEF and PICTURE set

source flow/platform.cfg.tcl
set level $::env(LEVEL)
source flow/$level.cfg.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach block $hardened_blocks { read_lef build/$block/abstract.lef }
read_def $::env(DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 2000 $::env(PICTURE)
