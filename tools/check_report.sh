#!/bin/bash
# ============================================================================
# check_report.sh : faults of the layout tool's constraint check report
# ============================================================================
# check_report.sh REPORT
# Every class that check_setup prints is a fault, and so is any line that
# is not read here. The report ends with the supply count, so a report
# without it stopped early. A clean report is that count of 0 alone.

report=$1
[ -f "$report" ] || { echo "missing $report"; exit 1; }
awk '
  function close_class() {
    if (class != "") printf "%s: %d%s\n", class, count, first == "" ? "" : ", first " first
    class = ""; first = ""
  }
  /[^ \t]/ { last = NR }
  /^Warning: There (is|are) [0-9]+ / {
    close_class()
    count = $4
    text = $0
    sub(/^Warning: There (is|are) [0-9]+ /, "", text)
    if (text ~ /^input ports? missing set_input_delay\.$/) class = "inputs without an input delay"
    else if (text ~ /^output ports? missing set_output_delay\.$/) class = "outputs without an output delay"
    else if (text ~ /^unclocked register\/latch pins?\.$/) class = "unclocked register or latch pins"
    else if (text ~ /^unconstrained endpoints?\.$/) class = "unconstrained endpoints"
    else if (text ~ /^combinational loops? in the design\.$/) class = "combinational loops"
    else if (text ~ /^generated clocks? not connected to a clock source\.$/) class = "generated clocks without a master"
    else class = "unknown class \"" text "\""
    faults++
    next
  }
  /^\[(WARNING|ERROR) / {
    close_class()
    class = "tool message \"" $0 "\""
    count = 1
    faults++
    next
  }
  /^[ \t]/ && class != "" {
    if (first == "") { first = $0; sub(/^[ \t]+/, "", first) }
    next
  }
  /^open supply pins: [0-9]+$/ {
    close_class()
    supplies++
    if ($4 > 0) { print "open supply pins: " $4; faults++ }
    count_line = NR
    next
  }
  /^[ \t]*$/ { next }
  { close_class(); print "unread line \"" $0 "\""; faults++ }
  END {
    close_class()
    if (supplies != 1 || count_line != last) { print "no supply count at the end, the report stopped early"; faults++ }
    exit faults > 0
  }
' "$report"
