# ============================================================================
# detail_place.tcl : legal placement and the placed reports
# ============================================================================

source flow/scripts/load.tcl
open_stage 6_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $run_dir/place_timing.txt
report_worst_slack -max                 > $report
report_tns                              >> $report
report_worst_slack -min                 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_design_area                      > $run_dir/place_area.txt

# Threshold mix, held under the SLVT cap
set count(all) 0
foreach flavour {R L SL} { set count($flavour) 0 }
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
    incr count(all)
  }
}
set file [open $run_dir/place_vt.txt w]
foreach flavour {R L SL} {
  puts $file [format "%-3s %7d %6.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / max(1, $count(all))}]]
}
close $file

close_stage 7_place.odb
write_def $run_dir/place.def
write_verilog $run_dir/place.v
