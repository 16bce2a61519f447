# ============================================================================
# ir.tcl : static drop of a partition's grid at the typical corner
# ============================================================================

source flow/scripts/load.tcl
read_db $run_dir/7_place.odb
foreach lib [corner_libs TT] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_constraints
estimate_parasitics -placement

# SRAM power from the specification, per macro
set macro_power {fakeram_256x128 2.5e-3 fakeram_256x64 1.8e-3 fakeram7_256x32 1.2e-3}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# The top feeds the partition over its M6 pins, which are its straps
report_power > $run_dir/ir_power.txt
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $run_dir/ir_$net.csv \
    > $run_dir/ir_$net.txt
}
