#!/bin/bash
# ============================================================================
# ci_flow.sh : full-size flow of every level, with its checks
# ============================================================================
# Runs each level as far as the flow goes and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an open
# supply, an unrouted net, negative slack that signoff/pending does not
# list, an early sign-off failure, or a floorplan or scan target missed.

set -uo pipefail
cd "$(dirname "$0")/.."

levels="cfe_log cfe_reader cfe_top"
build=build
lefs="$FLOW_HOME/platforms/asap7/lef"
failed=0

fail() {
  echo "ci-flow: $*"
  failed=1
}

pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

# The floorplan checker must still see each fault of the bad case
case=tests/cases/floorplan_bad
found=$(scripts/check_floorplan.py cfe_reader $case/placement.txt $case/scan_chains.txt \
  flow/cfe_reader.cfg.tcl "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lefs"/fakeram*.lef)
[ $? -eq 1 ] || fail "floorplan checker passes the bad case"
while read -r fault; do
  grep -qF "cfe_reader: $fault" <<< "$found" || fail "floorplan checker misses: $fault"
done < $case/expected.txt

# Flow, partitions first since the top is placed with their views
for level in $levels; do
  make place-"$level" || { fail "$level: the flow stops before placement"; continue; }
  make check-"$level" || fail "$level: the checks did not run"
done
make route-cfe_log || fail "cfe_log: global route did not run"

for level in $levels; do
  dir=$build/$level
  [ -f "$dir/place.def" ] || continue

  # Constraints that match nothing, in any stage's reading
  if grep -hE "STA-0(3[0-9][0-9])|not found" "$dir"/*.log | grep -iE "not found|matches nothing|no .* matched" | head -5 | grep -q .; then
    fail "$level: a constraint matches nothing"
    grep -hiE "not found|matches nothing" "$dir"/*.log | sort -u | head -5
  fi

  # Unconstrained endpoints and unclocked registers, in both modes
  for mode in func shift; do
    report=$dir/check.$mode.txt
    [ -f "$report" ] || { fail "$level: no $mode check report"; continue; }
    if grep -qiE "unconstrained endpoint|no clock|no (input|output) delay|combinational loop" "$report"; then
      fail "$level: $mode constraints leave paths untimed"
      grep -iE "unconstrained|no clock|delay|loop" "$report" | head -5
    fi
    if grep -qE "open supply pins: [1-9]" "$report"; then
      fail "$level: cells with open supply pins"
    fi
    if grep -qiE "violation|overlap|not placed|illegal" "$report"; then
      fail "$level: illegal placement or macro"
    fi
  done
  for net in vdd vss; do
    [ -s "$dir/check_$net.rpt" ] && fail "$level: $net grid not joined"
  done

  # Setup slack at placement, unless pending
  slack=$(awk '/^worst slack max/ {print $4}' "$dir/place_timing.txt")
  if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    pending "${level}_place_setup" || fail "$level: setup slack $slack ps at placement, not in signoff/pending"
  fi

  # Floorplan and scan targets
  scripts/check_floorplan.py "$level" "$dir/place.def" "$dir/scan_chains.txt" "flow/$level.cfg.tcl" \
    "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lefs"/fakeram*.lef \
    $(ls $build/cfe_log/cfe_log.lef $build/cfe_reader/cfe_reader.lef 2>/dev/null) \
    || fail "$level: floorplan or scan target missed"

  # Early sign-off on the placed layout
  signoff run "signoff/$level.toml" --early "$dir/place.def" > "$dir/early.log" 2>&1
  verdict=$(tail -1 "$dir/early.log")
  case "$verdict" in
    *"SIGNOFF PARTIAL"*|*"SIGNOFF PASS"*|*"SIGNOFF OPEN"*) ;;
    *) fail "$level: early sign-off: $verdict"; tail -20 "$dir/early.log" ;;
  esac
done

# Global route of the log: overflow stays open until routing closes
if [ -f $build/cfe_log/global_route.log ]; then
  if grep -q "Global routing finished with congestion" $build/cfe_log/global_route.log; then
    pending cfe_log_global_route || fail "cfe_log: global route overflows, not in signoff/pending"
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "ci-flow: FAIL"
  exit 1
fi
echo "ci-flow: PASS"
