# ============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# ============================================================================

source flow/scripts/load.tcl
open_stage 1_floorplan.odb

# Scan enable from the level's port
set scan_enable [[[block] findBTerm scan_en] getNet]

# The scan twin has two more pins, so each flop is made anew under its
# own name, on the same nets. SDFH has QN alone, like DFFHQN, so the data
# polarity stays. Until the chains are stitched each flop's scan input
# reads its own output, so that no input floats and no path is added.
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_of $master_name]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_of $master_name]]
  set flop [odb::dbInst_create [block] $scan_master $name]
  if {$group ne "NULL"} { $group addInst $flop }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create [block] "${name}_qn"]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops"

set plain 0
foreach inst [[block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $plain flops left without scan"

report_design_area
close_stage 2_scan_swap.odb
