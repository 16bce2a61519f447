# ============================================================================
# eco_repair.tcl : timing repairs of the routed ECO, on extracted wires
# ============================================================================

# Repair on extracted wires
# Fillers make way for resized and new cells, and come back after the
# route. The router's repair takes rounds of sizing, buffering and clock
# moves on the routed wires, keeps each round that gains, and routes the
# nets that it touched again. Every route here stops at the level's time
# limit, as its detailed route does.
remove_fillers

# Port buffers
# A level with eco_port_buffers set gets back the port buffers that the
# repair at global route took out, and routes them before the rounds.
if {[info exists eco_port_buffers] && $eco_port_buffers} {
  global_route -start_incremental
  set restored [restore_port_buffers $port_buffer_cell]
  detailed_placement
  global_route -end_incremental
  if {$restored} { detailed_route -droute_time_limit $route_time_limit }
}
# Partition clock feeds, trimmed on the extraction
if {[info exists clock_fed_blocks]} {
  source flow/scripts/trunk.tcl
  trim_partition_feeds
}

# Hold buffers on inputs short of setup
# A level with eco_trim_hold set takes out the hold buffer nearest to each
# register input that an input port feeds through a chain of buffers
# and that misses the rounds' setup target, where that end's hold slack is
# at least eco_trim_hold ps: the buffer's own delay at the fast corner is
# under 15 ps, so the end keeps its hold. One buffer of the chain stays,
# since every switching port keeps one. Such chains come from the
# hold repair of earlier stages, on placement and global-route wires.
proc chain_from_port {net} {
  # The buffers from an input port to this net, nearest first, or {}
  set chain {}
  while {1} {
    if {[llength [$net getBTerms]]} { return $chain }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

proc trim_hold_buffers {target floor} {
  global run_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/eco_trim.spef
  read_spef $run_dir/eco_trim.spef
  read_constraints
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set iterm [[block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set chain [chain_from_port [$iterm getNet]]
    if {[llength $chain] < 2} continue
    set last [lsearch -inline -glob [lmap inst $chain { $inst getName }] hold*]
    if {$last eq ""} continue
    set last [[block] findInst $last]
    set hold [get_property $pin slack_min]
    if {$hold < $floor} continue
    lappend names [$last getName]
    puts "hold trim: [$last getName] before [get_full_name $pin], setup [format %.1f [get_property $pin slack_max]] ps, hold [format %.1f $hold] ps"
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    global_route -start_incremental
    remove_buffers {*}$names
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_time_limit $::route_time_limit
  }
  puts "hold trim: [llength $names] buffers taken out"
}
if {[info exists eco_trim_hold]} {
  trim_hold_buffers [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 2}] $eco_trim_hold
}

if {![info exists route_repair] || "setup" in $route_repair} { with_repair_scope routed_eco }

# Hold on extracted wires
# A level with eco_hold set takes its hold repair here, on the router's
# wires, in place of the global route's, whose estimates of the clock and
# the crossings between blocks can be tens of ps from the extraction's.
if {[info exists eco_hold] && $eco_hold} {
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/eco_hold.spef
  read_spef $run_dir/eco_hold.spef
  if {![info exists hold_buffer_percent]} { set hold_buffer_percent 50 }
  global_route -start_incremental
  # Hold buffers keep the rounds' setup target: without it the repair took
  # the top's chip inputs from the rounds' target to +2.4 ps of setup in
  # the flow, where sign-off reads the top about 3 ps worse (run 83)
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 2}]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $routing_layers -] end] \
    -droute_end_iter 64 -droute_time_limit $route_time_limit
}

# Threshold swaps on the last misses
# A level with eco_vt_swap set gives each LVT or RVT logic cell on the
# worst path to an end still short of the rounds' target its SLVT twin,
# which has the same footprint and pins, so no wire changes. Passes repeat
# on fresh extraction while the worst slack gains, up to eco_vt_swap.
# A swapped cell that also lies on a path short of the hold margin goes
# back to its own threshold: unchecked, the swaps took the reader's input
# buffers and their hold buffers to SLVT and its hold from +3.2 to -4.4 ps.
# The path's registers take their twins too: left out, the reader's record
# outputs stayed 10.2 ps short behind LVT output registers once the cells
# between them and their port buffers were SLVT.
proc path_cells {pin} {
  # The logic cells and registers on the worst setup path to an end, as
  # instance names; clock gates and latches keep their threshold
  set cells {}
  with_output_to_variable text [list report_checks -path_delay max -to $pin -format full]
  foreach line [split $text "\n"] {
    if {[regexp {\s(\S+)/\S+ \((\S+_ASAP7_75t_(?:R|L))\)$} $line -> inst cell]} {
      if {[regexp {^(ICG|DHL|DLL)} $cell]} continue
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc hold_slack {name} {
  # The least hold slack through any pin of a cell, in ps
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc vt_swap_passes {target passes} {
  global run_dir rcx_rules hold_margin
  set best -1e30
  for {set pass 1} {$pass <= $passes} {incr pass} {
    extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
    write_spef $run_dir/eco_swap.spef
    read_spef $run_dir/eco_swap.spef
    read_constraints
    set worst [sta::worst_slack_cmd max]
    puts "vt swap: pass $pass, worst setup [format %.2f [sta::time_sta_ui $worst]] ps"
    if {[sta::time_sta_ui $worst] >= $target || $worst <= $best} break
    set best $worst
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $target \
                        -group_path_count 200 -endpoint_path_count 1] {
      foreach name [path_cells [$path_end pin]] {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        regsub {_(R|L)$} [$master getName] {_SL} twin
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} continue
        set own([$inst getName]) $master
        $inst swapMaster $twin_master
        incr swapped
      }
    }
    # Each swapped cell is judged by its own pins, since a report of the
    # worst hold ends (500 of them) left a reader output register out
    # whose scan path then missed hold by 0.35 ps. Restoring one cell
    # can shorten another's path, so this repeats until none goes back.
    # A register keeps its twin, and the hold repair below mends the
    # paths that it shortened: restored, three of the reader's output
    # registers, whose scan paths to the next register had 5 ps of hold,
    # left their record outputs 4.3 ps short.
    set restored 0
    for {set round 0} {$round < 4} {incr round} {
      set back 0
      foreach name [array names own] {
        if {[regexp {^(DFF|SDF)} [$own($name) getName]]} continue
        if {[hold_slack $name] >= $hold_margin} continue
        [[block] findInst $name] swapMaster $own($name)
        unset own($name)
        incr back
      }
      incr restored $back
      if {!$back} break
    }
    set swapped [expr {$swapped - $restored}]
    set ::registers_swapped [llength [lmap name [array names own] {
      if {[regexp {^(DFF|SDF)} [$own($name) getName]]} { set name } else continue
    }]]
    puts "vt swap: pass $pass, $swapped cells to SLVT, $restored back for hold"
    if {$swapped <= 0} break
  }
}
set ::registers_swapped 0
if {[info exists eco_vt_swap]} {
  with_repair_scope [list vt_swap_passes [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 2}] $eco_vt_swap]
}

# Hold after the swaps, and the scan enable tree
# Where swapped registers left hold short of the margin, a hold repair on
# the same wires.
# A level with eco_case_ports set has its scan enable tree repaired again
# on the routed wires with the port's case analysis taken off. Held at a
# constant, the tree's nets carry no slew in the timer, so no repair sees
# them, and sign-off read a scan enable inverter of the reader's driving
# ten loads at 339.7 ps against 320 ps (run 73). The repair keeps 10% of
# the limit in hand for sign-off's own extraction.
# Both take one incremental route.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set swap_hold [expr {$::registers_swapped > 0 && $worst_hold < $hold_margin}]
if {$swap_hold} { puts "vt swap: $::registers_swapped registers, hold [format %.2f $worst_hold] ps, repaired" }
set case_ports [expr {[info exists eco_case_ports] && $eco_case_ports}]
if {$swap_hold || $case_ports} {
  if {![info exists hold_buffer_percent]} { set hold_buffer_percent 50 }
  global_route -start_incremental
  # Only the scan inputs are repaired here: a repair of every end short
  # of the margin also took the reader's return inputs, which the rounds
  # had left at the margin, from +8.1 to +1.5 ps of setup, and sign-off
  # read them 1.5 ps worse again
  if {$swap_hold} {
    set functional [all_outputs]
    foreach pin [all_registers -data_pins] {
      if {![string match */SI [get_full_name $pin]]} { lappend functional $pin }
    }
    set_false_path -hold -to $functional
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    unset_path_exceptions -hold -to $functional
  }
  if {$case_ports} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
  read_constraints
}

# Closing round
# A threshold swap changes a register's clock pin load, and with it the
# register that the constraints take as the port budgets' reference. On
# the reader that moved the common clock path of its output registers by
# up to 18 ps, and the final timing read two outputs short that the swaps
# had seen with 13.8 ps in hand. A level with eco_close_round set takes
# the rounds once more, on fresh extraction with the constraints read again.
if {[info exists eco_close_round] && $eco_close_round} {
  extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
  write_spef $run_dir/eco_close.spef
  read_spef $run_dir/eco_close.spef
  read_constraints
  puts "closing round: worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  routed_eco
  read_constraints
}
