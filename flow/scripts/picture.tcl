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
foreach block $hardened_blocks { read_lef build/$block/$block.lef }
read_def $::env(DEF)

# Cells, macros and pins, without the power grid
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2400}]
save_image -width $width \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list {Misc/Scale bar} true] \
  $::env(PICTURE)
