#!/bin/bash
# ============================================================================
# ci_flow.sh : full-size flow of every level, with its checks
# ============================================================================
# CI_DEPTH=place (the default) takes every level through synthesis and
# placement, with the partitions' views from their placed databases, and
# judges what a placement can show. CI_DEPTH=full goes on through global
# route, detailed route, the routed ECO and the GDS, and judges the routed
# results too.

set -uo pipefail
cd "$(dirname "$0")/.."

levels="cfe_log cfe_reader cfe_top"
build=build
logs=$build/ci
lefs="$FLOW_HOME/platforms/asap7/lef"
# The thread count of each level is pinned in tools/tools.mk; the log
# and the reader run side by side (eight and four threads), then the top
failed=0
depth=${CI_DEPTH:-place}
case "$depth" in
  place) export VIEW_STAGE=place ;;
  full) export VIEW_STAGE=final ;;
  *) echo "ci-flow: CI_DEPTH must be place or full, not $depth"; exit 2 ;;
esac
mkdir -p $logs

fail() {
  echo "ci-flow: $*"
  failed=1
}

pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

negative() {
  [ -n "$1" ] && awk -v s="$1" 'BEGIN {exit !(s < 0)}'
}

stamp() {
  echo "ci-flow: $(date -u +%H:%M:%S) $*"
}

# The floorplan checker must still see each fault of the bad case
case=tests/cases/floorplan_bad
found=$(scripts/check_floorplan.py cfe_reader $case/placement.txt $case/scan_chains.txt \
  flow/cfe_reader.cfg.tcl "$lefs"/asap7_tech_1x_201209.lef "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
  "$lefs"/fakeram*.lef)
[ $? -eq 1 ] || fail "floorplan checker passes the bad case"
while read -r fault; do
  grep -qF "cfe_reader: $fault" <<< "$found" || fail "floorplan checker misses: $fault"
done < $case/expected.txt

# ----------------------------------------------------------------------------
# Flow of one level: placement and its checks, then global route, detailed
# route, the routed ECO and the GDS
# ----------------------------------------------------------------------------

flow_level() {
  local level=$1 log=$logs/$1.flow.log
  : > "$log"
  make place-"$level" >> "$log" 2>&1 || { echo "stops before placement" > $logs/$level.reached; return; }
  make check-"$level" >> "$log" 2>&1 || echo "checks did not run" > $logs/$level.checks
  if [ "$depth" = place ]; then echo "placement" > $logs/$level.reached; return; fi
  make global-route-"$level" >> "$log" 2>&1 || { echo "placement" > $logs/$level.reached; return; }
  make route-"$level" >> "$log" 2>&1 || { echo "global route" > $logs/$level.reached; return; }
  make gds-"$level" >> "$log" 2>&1 || { echo "detailed route" > $logs/$level.reached; return; }
  echo "GDS" > $logs/$level.reached
}

rm -f $logs/*.reached $logs/*.checks
stamp "partitions start, depth $depth"
flow_level cfe_log &
flow_level cfe_reader &
wait
stamp "partitions end"

# The constraint check must fail the reader without the head's input delay
case=tests/cases/constraints_no_input_delay
if make CONSTRAINT_CASE=$logs/constraint_case case-constraints-report > $logs/constraint_case.log 2>&1; then
  found=$(tools/check_report.sh $logs/constraint_case/run/check.func.txt)
  [ $? -eq 1 ] || fail "constraint check passes the bad case"
  while read -r fault; do
    grep -qF "$fault" <<< "$found" || fail "constraint check misses: $fault"
  done < $case/expected.txt
else
  fail "the constraint check's bad case did not run"
  tail -5 $logs/constraint_case.log
fi

# The top's RTL sign-off items read the partitions' views, so they start
# here, beside the top's flow, and ci.sh reads their verdict
rm -f $logs/signoff.cfe_top.status
if make views > $logs/views.log 2>&1; then
  ( signoff run signoff/cfe_top.toml --only lock,design,bench,coverage,mutants \
      --out $logs/signoff.cfe_top > $logs/signoff.cfe_top.log 2>&1
    echo $? > $logs/signoff.cfe_top.status ) &
else
  fail "the partitions' views were not made"
  echo "no views" > $logs/signoff.cfe_top.status
fi
flow_level cfe_top
stamp "top end"

# ----------------------------------------------------------------------------
# Checks of each level
# ----------------------------------------------------------------------------

for level in $levels; do
  dir=$build/$level
  reached=$(cat $logs/$level.reached 2>/dev/null || echo "nothing")
  echo "ci-flow: $level reached $reached"
  [ -f $logs/$level.checks ] && fail "$level: the checks did not run"
  [ -f "$dir/place.def" ] || { fail "$level: no placement"; continue; }

  # Constraints that match nothing, in any stage's reading
  if grep -hE "STA-0(3[0-9][0-9])|not found" "$dir"/*.log | grep -iE "not found|matches nothing|no .* matched" | head -5 | grep -q .; then
    fail "$level: a constraint matches nothing"
    grep -hiE "not found|matches nothing" "$dir"/*.log | sort -u | head -5
  fi

  # Constraints, placement and supply pins, in both modes
  for mode in func shift; do
    if ! found=$(tools/check_report.sh "$dir/check.$mode.txt"); then
      fail "$level: $mode check report"
      head -10 <<< "$found" | sed 's/^/  /'
    fi
  done
  for net in vdd vss; do
    [ -s "$dir/check_$net.rpt" ] && fail "$level: $net grid not joined"
  done

  # Setup slack at placement, unless pending
  slack=$(awk '/^worst slack max/ {print $4}' "$dir/place_timing.txt")
  if negative "$slack"; then
    pending "${level}_place_setup" || fail "$level: setup slack $slack ps at placement, not in signoff/pending"
  fi

  # Global route overflow
  if [ -f $dir/global_route.log ] && grep -q "Global routing finished with congestion" $dir/global_route.log; then
    pending "${level}_global_route" || fail "$level: global route overflows, not in signoff/pending"
  fi

  # Slack at the furthest stage, unless pending
  if [ "$reached" = "detailed route" ] || [ "$reached" = "GDS" ]; then
    report=$dir/final_timing.txt
  else
    report=$dir/route_timing.txt
  fi
  if [ -f "$report" ]; then
    setup=$(awk '/^worst slack max/ {value = $4} END {print value}' "$report")
    hold=$(awk '/^worst slack min/ {value = $4} END {print value}' "$report")
    if negative "$setup"; then
      pending "${level}_route_setup" || fail "$level: setup slack $setup ps after $reached, not in signoff/pending"
    fi
    if negative "$hold"; then
      pending "${level}_route_hold" || fail "$level: hold slack $hold ps after $reached, not in signoff/pending"
    fi
  fi

  # Router checks: every net routed, no violation that pending does not list
  if [ "$reached" = "detailed route" ] || [ "$reached" = "GDS" ]; then
    checks=$dir/route_checks.txt
    if [ ! -f "$checks" ]; then
      fail "$level: no router check report"
    else
      unrouted=$(awk '/^unrouted nets/ {print $3}' "$checks")
      violations=$(awk '/^router violations/ {print $3}' "$checks")
      [ "${unrouted:-x}" = 0 ] || fail "$level: ${unrouted:-unknown} unrouted nets"
      if [ "${violations:-x}" != 0 ]; then
        pending "${level}_route_drc" || fail "$level: ${violations:-unknown} router violations, not in signoff/pending"
      fi
    fi
  fi
  if [ "$depth" = full ] && [ "$reached" != "GDS" ]; then
    pending "${level}_route" || fail "$level: stops at $reached, not in signoff/pending"
  fi

  # Floorplan and scan targets. A utilization outside its range, or a
  # chain over its length, passes only while signoff/pending lists it;
  # any other fault fails.
  found=$(scripts/check_floorplan.py "$level" "$dir/place.def" "$dir/scan_chains.txt" "flow/$level.cfg.tcl" \
    "$lefs"/asap7_tech_1x_201209.lef "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lefs"/fakeram*.lef \
    $(ls $build/cfe_log/cfe_log.lef $build/cfe_reader/cfe_reader.lef 2>/dev/null))
  status=$?
  echo "$found" | tail -1
  grep -qE "^$level: [0-9]+ faults," <<< "$found" || status=2
  if [ $status -ne 0 ]; then
    faults=$(grep -E "^$level: " <<< "$found" | grep -vE "^$level: [0-9]+ faults," || true)
    if pending "${level}_utilization"; then
      faults=$(grep -vE "^$level: utilization [0-9.]+% outside" <<< "$faults" || true)
    fi
    if pending "${level}_scan_chains"; then
      faults=$(grep -vE "^$level: scan chain [0-9]+ holds [0-9]+ flops, over" <<< "$faults" || true)
    fi
    if [ $status -ne 1 ] || [ -n "$faults" ]; then
      fail "$level: floorplan or scan target missed"
      echo "$found" | head -20
    fi
  fi

done
stamp "checks end"

# Early sign-off on each placed layout, the three side by side
for level in $levels; do
  [ -f $build/$level/place.def ] || continue
  signoff run "signoff/$level.toml" --early "$build/$level/place.def" --out $logs/early.$level \
    > "$logs/$level.early.log" 2>&1 &
done
wait
for level in $levels; do
  verdict=$(tail -1 "$logs/$level.early.log" 2>/dev/null)
  case "$verdict" in
    *"SIGNOFF PARTIAL"*|*"SIGNOFF PASS"*|*"SIGNOFF OPEN"*) ;;
    *) fail "$level: early sign-off: ${verdict:-not run}"; tail -20 "$logs/$level.early.log" 2>/dev/null ;;
  esac
done
stamp "early sign-off end"

# ----------------------------------------------------------------------------
# Equivalence of each level's last netlist with its RTL
# ----------------------------------------------------------------------------

for level in $levels; do
  if ! make equiv-"$level" > $logs/$level.equiv.log 2>&1; then
    pending "${level}_equiv" || fail "$level: the netlist is not proved equal to the RTL"
    tail -5 $logs/$level.equiv.log
  fi
done
stamp "equivalence end"

if [ "$failed" -ne 0 ]; then
  echo "ci-flow: FAIL"
  exit 1
fi
echo "ci-flow: PASS"
