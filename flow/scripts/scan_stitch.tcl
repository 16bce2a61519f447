# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

source flow/scripts/load.tcl
open_stage 4_place.odb

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops of this level
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count > $scan_chains * $chain_limit} {
  puts "Warning: $count flops need more than $scan_chains chains of $chain_limit"
}

# Chains in columns of equal count from west to east, each column walked
# in bands of rows, serpentine, so that neighbours in a chain are
# neighbours on the die
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[flop_centre $inst] }]]
set per_chain [expr {int(ceil(double($count) / $scan_chains))}]
set band [dbu 10.8]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach entry $column {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  lappend chains [lmap entry $ordered { lindex $entry 0 }]
}

# Port of a chain's end, made free of the tie that held it low
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc free_output {name} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  return $bterm
}

# Stitch, first flop from scan_in, last flop to scan_out
set first_port [expr {[info exists scan_first_own] ? $scan_first_own : 0}]
set index 0
set longest 0
foreach chain $chains {
  set port [expr {$first_port + $index}]
  set previous [port_net "scan_in\[$port\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out [free_output "scan_out\[$port\]"]
  $out connect $previous
  set longest [expr {max($longest, [llength $chain])}]
  incr index
}
puts "scan stitch: $count flops in [llength $chains] chains, longest $longest"

# Chain record, for the shift test and the checker
set file [open $run_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $file "chain [expr {$first_port + $index}] [llength $chain] [join [lmap flop $chain { $flop getName }]]"
  incr index
}
close $file

close_stage 5_scan_stitch.odb
