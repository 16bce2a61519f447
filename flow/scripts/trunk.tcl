# ============================================================================
# trunk.tcl : the top's unbranched clock trunk along the north band
# ============================================================================

# Chain of buffers from the clock pin through the given points, in um,
# west to east. Returns the net at the trunk's end, which the balanced
# tree then starts from. The trunk's cells and nets are kept untouched,
# or the tree builder and the repairs would buffer them again.
proc build_trunk {clock_net points} {
  global clock_root_buffer
  set net $clock_net
  set index 0
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
      -location $point -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [[block] findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  set trunk_end [$net getName]
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
      }
    }
  }
  puts "clock trunk: $index buffers, ends on $trunk_end"

  # Nets behind the top's own clock gates need their own trees
  set nets [list $trunk_end]
  foreach iterm [[[block] findNet $trunk_end] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend nets [$gated getName] }
    }
  }
  return $nets
}
