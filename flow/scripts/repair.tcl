# ============================================================================
# repair.tcl : design rules and setup repair on the placement
# ============================================================================

source flow/scripts/load.tcl
open_stage 5_scan_stitch.odb

set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]

proc logic_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name] && ![string match TAPCELL* $name]} { lappend found $inst }
  }
  return $found
}

# Worst setup slack at a cell's outputs
proc output_slack {inst} {
  set worst 1e30
  set pins [[sta::find_instance [$inst getName]] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  $pins finish
  return $worst
}

# Port buffers
# Sign-off wants a buffer at every port that switches. scan_en is under
# case analysis, which buffer_ports passes by, so it gets its own buffer,
# and its tree comes from repair_design -case_ports.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_tree

# Record drivers of the north readers
# A north reader's records and credits run on M7 over the south reader,
# where no cell can stand. Buffers that the placer's and the repair's
# timing put on those wires were legalized into the channels beside the
# log, and the detours left the top's global route 4,597 gcell edges short
# there. Each record bit instead gets one strong buffer straight below its
# pin, in the channel between the readers, and each credit bit a strong
# buffer at its port, and the wire over the south reader stays as it is.
# The credit buffers are kept too, so that hold repair still has the net
# from the port to mend.
proc is_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(input|output)\d} [$inst getName]]}
}

# The other end of a two-pin net, or NULL
proc across {net iterm} {
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return NULL }
  foreach other [$net getITerms] {
    if {$other ne $iterm} { return $other }
  }
  return NULL
}

# Repeaters in a chain from a block's pin, downstream of an output and
# upstream of an input
proc repeaters_on {iterm} {
  set chain {}
  set pin $iterm
  while {1} {
    set other [across [$pin getNet] $pin]
    if {$other eq "NULL" || ![is_repeater [$other getInst]]} break
    lappend chain [[$other getInst] getName]
    set pin [[$other getInst] findITerm [expr {[$iterm isOutputSignal] ? "Y" : "A"}]]
  }
  return $chain
}

proc drive_north_records {reader below} {
  set inst [[block] findInst $reader]
  set channel_y [expr {([microns [[$inst getBBox] yMin]] + [microns [[[[block] findInst $below] getBBox] yMax]]) / 2.0}]
  set iterms {}
  set chains {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![regexp {^(rec|cred)_} [[$iterm getMTerm] getName]]} continue
    lappend iterms $iterm
    lappend chains {*}[repeaters_on $iterm]
  }
  if {[llength $chains]} { remove_buffers {*}$chains }

  foreach iterm $iterms {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
        -location [list [microns $x] $channel_y] -buffer_name ${reader}_rec_drive -net_name ${reader}_rec_wire
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match *_rec_drive* [[$load getInst] getName]]} {
          set net [[[$load getInst] findITerm Y] getNet]
        }
      }
    } else {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} { error "[$net getName] into $reader does not come from a port" }
      set box [lindex [$port getBPins] 0]
      set box [$box getBBox]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
        -location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + 1.0}]] \
        -buffer_name ${reader}_credit_port -net_name ${reader}_credit_wire
      set net [$iterm getNet]
      set_dont_touch [get_cells [[[across $net $iterm] getInst] getName]]
    }
    set_dont_touch [get_nets [$net getName]]
  }
  puts "north records: [llength $chains] repeaters taken out, [llength $iterms] wires over $below held"
}
if {[info exists record_drivers]} {
  foreach {reader below} $record_drivers { drive_north_records $reader $below }
}

# Design rules, then setup with every flavour
source tools/hooks/repair.tcl
set_repair_pricing
repair_design -case_ports
repair_setup [expr {0.01 * $period}]

# SLVT cap
# The repair spends SLVT freely. Cells with the most slack go back to
# LVT until SLVT is under the cap in count and in cell area, which leaves
# the clock-raise revision room within the specification's 28%. The top's
# port buffers are large SLVT buffers: held by count alone, its placement
# kept 22% of its cells but 28.5% of its cell area in SLVT (CI on 9a21d2d).
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cells [logic_cells]
set fast [lsearch -all -inline -regexp [lmap inst $cells { list $inst [[$inst getMaster] getName] }] {_SL$}]
set allowed [expr {int($slvt_cap * [llength $cells])}]
set excess [expr {[llength $fast] - $allowed}]
set total_area 0.0
foreach inst $cells { set total_area [expr {$total_area + [cell_area $inst]}] }
set fast_area 0.0
foreach entry $fast { set fast_area [expr {$fast_area + [cell_area [lindex $entry 0]]}] }
puts "SLVT after repair: [llength $fast] of [llength $cells], cap $allowed,\
  [format %.1f $fast_area] of [format %.1f $total_area] um2"
set ranked [lsort -real -decreasing -index 1 [lmap entry $fast { list [lindex $entry 0] [output_slack [lindex $entry 0]] }]]
set area_excess 0
foreach entry $ranked {
  if {$fast_area <= $slvt_cap * $total_area} break
  set fast_area [expr {$fast_area - [cell_area [lindex $entry 0]]}]
  incr area_excess
}
set excess [expr {max($excess, $area_excess)}]
if {$excess > 0} {
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    regsub {_SL$} [[$inst getMaster] getName] {_L} slower
    $inst swapMaster [[ord::get_db] findMaster $slower]
  }
  set_dont_use $layout_dont_use
  repair_setup [expr {0.01 * $period}]
}

report_design_area
close_stage 6_repair.odb
