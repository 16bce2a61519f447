# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy at one corner
# ============================================================================

set started [clock seconds]
source checks/timing/load_flat.tcl
puts "flat $corner loaded in [expr {[clock seconds] - $started}] s"

set tree $::env(PROPAGATE)
set ::mode func

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# An unannotated driver counts only where its net has a load. Drivers
# annotated in part are counted and not judged.

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: unparsed annotation report"
}
set section none
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} continue
  foreach other [get_pins -quiet -of_objects $net] {
    if {![catch {get_property $other direction} way] && $way eq "input"} {
      lappend loaded $name
      break
    }
  }
}
puts "flat $corner unannotated $unannotated loaded [llength $loaded] partial $partial [lrange $loaded 0 4]"

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# Scan pins are left out, since functional mode cuts or relaxes them.

set partitions {u_log u_reader0 u_reader1 u_reader2 u_reader3}
set through {}
foreach instance $partitions {
  set inputs($instance) {}
  set outputs($instance) {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {[string match scan_* $name] || $name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs($instance) $pin
    } else {
      lappend outputs($instance) $pin
    }
  }
  lappend through {*}$inputs($instance) {*}$outputs($instance)
}

set labels {}
foreach instance $partitions { lappend labels $instance:out $instance:in }
foreach reader [lrange $partitions 1 end] { lappend labels u_log>$reader $reader>u_log }

# Every search through chosen pins makes OpenSTA propagate all arrivals
# again, so one search a check finds the most critical crossings, one path
# an endpoint, and sorts them by the partitions they leave and enter.
set crossings 200

proc partition_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partitions} { return $first }
  return ""
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival.
# Sign-off's at_mean_arrival follows every register's paths in Tcl, which
# takes minutes on the whole engine, so the session takes the same
# midpoint of early and late arrival from the timer's pin properties. The
# file is read once here, and the constraints' own reading of it is
# skipped, since that would put the slow procedure back.

source /opt/signoff/sdc.tcl

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Setting a clock propagated again makes OpenSTA compute every delay
# again, so it is done once.
proc propagate {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
  }
}

# The clock arrivals do not change with the period, so the register found
# at the first period serves the later ones without another arrival search
proc at_mean_arrival {clock} {
  if {!$::clock_tree_built} { return [list -clock $clock] }
  if {[info exists ::reference($clock)]} { return $::reference($clock) }
  propagate
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set arrivals $pin [clock_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {pin time} $arrivals { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  set ::reference($clock) [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

namespace eval ::flat {}
rename source ::flat::source
proc source {args} {
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} return
  uplevel 1 [list ::flat::source {*}$args]
}

sta::set_report_path_format full_clock
sta::set_report_path_digits 1
sta::set_report_path_fields 0 0 0 1 1 1 0 0

# ----------------------------------------------------------------------------
# Each period
# ----------------------------------------------------------------------------

# The first period reads the budgets against the ideal clock, so that all
# case analysis is set before the first delay calculation, and with a tree
# reads them again from the register nearest the mean arrival. Case
# analysis and port loads do not change with the period. OpenSTA computes
# every delay again after set_case_analysis, even to the same value, so
# they are left out of the constraints once read.
set ::clock_tree_built 0

foreach ::period $::env(PERIODS) {
  set tag "flat $corner $::period"
  set started [clock seconds]
  source constraints/cfe_clock.sdc
  source constraints/cfe_top.ports.sdc
  proc set_case_analysis {args} {}
  proc set_load {args} {}
  if {$tree && !$::clock_tree_built} {
    set ::clock_tree_built 1
    set ::outside [at_mean_arrival core_clk]
    source constraints/cfe_top.ports.sdc
  }

  foreach {check delay} {setup max hold min} {
    puts [format "%s %s worst %.1f" $tag $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  }
  puts [format "%s setup tns %.1f" $tag [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach {check delay} {setup max hold min} {
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts [format "%s path all %s %.1f %s %s" $tag $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "$tag timed in [expr {[clock seconds] - $started}] s"

  set report $::env(OUT)/${corner}_$::period.rpt
  set file [open $report w]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $crossings -endpoint_path_count 1 \
      -sort_by_slack -through $through]
    set worst {}
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set leaving [partition_of $from]
      set entering [partition_of $to]
      set found {}
      if {$leaving ne ""} { lappend found $leaving:out }
      if {$entering ne ""} { lappend found $entering:in }
      if {$leaving eq "u_log" && $entering ni {"" u_log}} { lappend found u_log>$entering }
      if {$entering eq "u_log" && $leaving ni {"" u_log}} { lappend found $leaving>u_log }
      foreach label $found {
        if {![dict exists $worst $label]} {
          dict set worst $label [format "%.1f %s %s" [get_property $end slack] $from $to]
        }
      }
    }
    foreach label $labels {
      puts "$tag path $label $check [expr {[dict exists $worst $label] ? [dict get $worst $label] : "none"}]"
    }
    puts $file "$tag: worst $check path across partition pins\n"
    with_output_to_variable text [list sta::report_path_ends [lrange $ends 0 0]]
    puts $file $text
  }
  close $file
  puts "$tag crossings in [expr {[clock seconds] - $started}] s"

  if {$tree && $::period == $::env(ARRIVAL_PERIOD)} { source checks/timing/clock_arrivals.tcl }
  puts "$tag done in [expr {[clock seconds] - $started}] s"
}
