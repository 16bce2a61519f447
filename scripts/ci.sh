#!/usr/bin/env bash
# ============================================================================
# ci.sh : RTL sign-off items, flow of every level and own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p $logs
failed=0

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
stamp "start"
( rtl_signoff cfe_reader; rtl_signoff cfe_log ) &
rtl_job=$!

# Flow of every level, its checks and equivalence
scripts/ci_flow.sh || failed=1
stamp "flow done"

wait $rtl_job
verdict cfe_reader
verdict cfe_log

# The top's RTL items read the partitions' views from the flow
rtl_signoff cfe_top
verdict cfe_top
stamp "sign-off items done"

# Own checks and their bad cases
make -k checks check-cases > $logs/checks.log 2>&1 || { failed=1; echo "ci: own checks failed"; }
grep -E 'PASS|FAIL' $logs/checks.log | tail -40
stamp "checks done"

if [ $failed -ne 0 ]; then
  echo "ci: FAIL"
  exit 1
fi
echo "ci: PASS"
