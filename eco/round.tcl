# ============================================================================
# round.tcl : one timing ECO round on a level's routed database
# ============================================================================
# Environment: LEVEL, RUN_DIR (the revision's folder), START (the database
# the round starts from: the base's routed database for round 1), ROUND.
#
# The round changes only data cells: it resizes them, changes their
# threshold voltage, moves them and buffers data nets. Frozen, as the
# revision requires: the RTL, outline, pins, macros and their placement,
# the flip-flops and their placement, and the clock tree (every cell and
# net from the clock port to the clock pins). The constraints are the
# base's with the period alone changed (eco/constraints/).

source flow/scripts/load.tcl
source tools/hooks/route.tcl
# The revision's own settings of the level, over the base's
if {[file exists eco/$level.tcl]} { source eco/$level.tcl }

# The revision's constraints in place of the base's
proc read_constraints {{mode func}} {
  global level rc_file
  read_sdc eco/constraints/$level.$mode.sdc
  source $rc_file
}

set round $::env(ROUND)
read_db $::env(START)
read_corner_libs
source $rc_file
set ::clock_tree_built 1
# SLVT is open to the ECO, under the 28% cap that the round's report reads
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------
# The clock tree is found from the clock port: every buffer, inverter and
# clock gate on the way to a clock pin, and every net between them. Those
# cells, the registers and the macros are locked in place and kept from
# every repair.
proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}

proc clock_tree {} {
  set port [[block] findBTerm clk]
  set queue [list [$port getNet]]
  set nets {}
  set cells {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master]} continue
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

lassign [clock_tree] tree_cells tree_nets
set frozen 0
set status {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $master]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr frozen
  }
}
foreach inst $tree_cells {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
foreach net $tree_nets { $net setDoNotTouch 1 }
puts "eco: round $round, $frozen registers and macros, [llength $tree_cells] clock tree cells and [llength $tree_nets] clock nets frozen"

# ----------------------------------------------------------------------------
# Timing on extracted wires, before
# ----------------------------------------------------------------------------
proc extracted_timing {tag} {
  global run_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/round.$tag.spef
  read_spef $run_dir/round.$tag.spef
  read_constraints
  write_reference_pin $run_dir/round.$tag.reference.txt
  set report $run_dir/round$::round.$tag.txt
  report_worst_slack -max > $report
  report_tns              >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 3 >> $report
  report_checks -path_delay min -group_path_count 3 >> $report
  puts "eco: $tag, setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
extracted_timing before

# ----------------------------------------------------------------------------
# Repair rounds on extracted wires
# ----------------------------------------------------------------------------
# Fillers make way for resized and new cells, and come back after. The
# router's repair takes rounds of sizing, threshold swaps and buffering on
# the extracted wires, routes what it touched again and keeps a round only
# if it gains. Left out, since the revision forbids them or they touch
# frozen objects: pin swaps, gate copies, rebuilt logic, copied registers,
# a new placement of a crowded die, the last-gasp steps that change the
# clock tree, and the rounds that move register clocks (-all_gains,
# -more_rounds).
remove_fillers
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 2}]
set extract [list -ext_model_file $rcx_rules]
if {[info exists eco_exact] && $eco_exact} { lappend extract -exact }
source tools/hooks/eco_round.tcl
eco_repair_round $margin $extract

# Slow-corner hold guard
# A level with eco_slow_hold_guard (ps) takes each end whose hold slack at
# the slow corner is under it, and gives the SLVT data cells on its
# shortest path their RVT twins where every pin of the cell keeps 10 ps
# of setup over the round's aim. The twin has the same footprint and
# pins, so no wire changes.
if {[info exists eco_slow_hold_guard]} {
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/round.guard.spef
  read_spef $run_dir/round.guard.spef
  read_constraints
  set guarded 0
  foreach path_end [find_timing_paths -path_delay min -corner slow -slack_max $eco_slow_hold_guard \
                      -group_path_count 200 -endpoint_path_count 1] {
    set end [get_full_name [$path_end pin]]
    with_output_to_variable text [list report_checks -path_delay min -corner slow -to [$path_end pin] -format full]
    foreach line [split $text "\n"] {
      if {![regexp {\s(\S+)/\S+ \((\S+)_ASAP7_75t_SL\)$} $line -> name cell]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell]} continue
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
      if {$twin eq "NULL"} continue
      set room 1e30
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set room [expr {min($room, $slack)}] }
      }
      if {$room < $margin + 10} continue
      $inst swapMaster $twin
      incr guarded
      puts "eco: slow hold guard, $name to ${cell}_ASAP7_75t_R for $end"
    }
  }
  puts "eco: slow hold guard, $guarded cells to RVT"
}

# ----------------------------------------------------------------------------
# Fillers, checks and the round's database
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $run_dir/round$round.drc.rpt
set violations [regexp -all -line {^violation type} [read [set file [open $run_dir/round$round.drc.rpt]]]]
close $file
set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set antennas [check_antennas -report_file $run_dir/round$round.antenna.rpt]
set file [open $run_dir/round$round.checks.txt w]
puts $file "router violations $violations"
puts $file "unrouted nets     $unrouted"
puts $file "wiring faults     [wiring_faults]"
puts $file "antenna nets      $antennas"
close $file

# Frozen objects get their own placement status back and lose their marks
# before the database is written, so that nothing of this round stays in
# the revision's views
dict for {name placed} $status { [[block] findInst $name] setPlacementStatus $placed }
foreach inst [[block] getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [[block] getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }

write_db      $run_dir/round$round.odb
write_def     $run_dir/round$round.def
write_verilog $run_dir/round$round.v
write_vt_share $run_dir/round$round.vt.txt

extracted_timing after
