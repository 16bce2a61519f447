#!/usr/bin/env bash
# ============================================================================
# ci.sh : RTL sign-off items, flow of every level and own checks
# ============================================================================
# CI_DEPTH=place (make ci) stops the flow at placement and leaves out the
# own checks that read clock trees and routed wires; CI_DEPTH=full
# (make ci-full) runs the flow to GDS and every check that the flow feeds.

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p $logs
failed=0
export CI_DEPTH=${CI_DEPTH:-place}
# Every make call below takes the partitions' views from the stage that
# this depth reaches, so that no target of the placement run routes them
case "$CI_DEPTH" in
  place) export VIEW_STAGE=place ;;
  full) export VIEW_STAGE=final ;;
  *) echo "ci: CI_DEPTH must be place or full, not $CI_DEPTH"; exit 2 ;;
esac

stamp() {
  echo "ci: $(date -u +%H:%M:%S) $*"
}

# One sign-off run of the RTL items, with its verdict line kept
rtl_signoff() {
  local level=$1
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants \
    --out $logs/signoff.$level > $logs/signoff.$level.log 2>&1
  echo $? > $logs/signoff.$level.status
}

verdict() {
  local level=$1
  local status
  status=$(cat $logs/signoff.$level.status 2>/dev/null || echo missing)
  grep -v '^ *note:' $logs/signoff.$level.log 2>/dev/null | tail -12
  if [ "$status" != 0 ]; then
    echo "ci: $level: RTL sign-off items failed (status $status)"
    failed=1
  fi
}

# RTL items of the partitions, beside their flow
stamp "start, depth $CI_DEPTH"
( rtl_signoff cfe_reader; rtl_signoff cfe_log ) &
rtl_job=$!

# Flow of every level, its checks and equivalence
scripts/ci_flow.sh || failed=1
stamp "flow done"

wait $rtl_job
verdict cfe_reader
verdict cfe_log

# The top's RTL items, started by the flow script once the partitions'
# views stood
while [ ! -f $logs/signoff.cfe_top.status ]; do sleep 10; done
verdict cfe_top
stamp "sign-off items done"

# Shift started right after two updates of one table word, at the log alone
if make sim-log-shift > $logs/sim-log-shift.log 2>&1; then
  echo "ci: log shift bench passed"
else
  echo "ci: log shift bench failed"
  tail -5 $logs/sim-log-shift.log
  failed=1
fi

# Own checks, each judged against signoff/pending, and their bad cases,
# which must all be caught
checks="reset-x channels lane-pins"
[ "$CI_DEPTH" = full ] && checks="$checks clock-skew flat-timing"
for level in cfe_log cfe_reader cfe_top; do
  checks="$checks scan-shift-$level scan-structure-$level slvt-$level"
done
checks="$checks utilization-cfe_log utilization-cfe_reader"
for check in $checks; do
  if make $check > $logs/check.$check.log 2>&1; then
    echo "ci: check $check passed"
  elif grep -q "^check_$check[[:space:]]" signoff/pending; then
    echo "ci: check $check failed, listed in signoff/pending"
  else
    echo "ci: check $check failed, not in signoff/pending"
    tail -5 $logs/check.$check.log
    failed=1
  fi
done

# Neither depth makes the clock-raise revision (make eco), so the SLVT
# check of its DEF has nothing to read here
echo "ci: check slvt-eco not run, CI makes no clock-raise revision"

make -k check-cases > $logs/check-cases.log 2>&1 || { failed=1; echo "ci: a check missed its bad case"; tail -20 $logs/check-cases.log; }
stamp "checks done"

if [ $failed -ne 0 ]; then
  echo "ci: FAIL"
  exit 1
fi
echo "ci: PASS"
