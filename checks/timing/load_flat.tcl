# ============================================================================
# load_flat.tcl : every level's netlist and parasitics, linked flat
# ============================================================================

source flow/platform.cfg.tcl
set corner $::env(CORNER)

# Liberty of one corner, and the SRAMs' typical view
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# Netlists, top last
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} { error "flat: missing netlist $netlist" }
  read_verilog $netlist
}
link_design cfe_top

# Parasitics, one file a level, the reader's once for each copy
foreach {path spef} $::env(SPEFS) {
  if {![file readable $spef]} { error "flat: missing parasitics $spef" }
  if {$path eq "-"} {
    set top_spef $spef
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
