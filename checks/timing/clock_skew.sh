#!/bin/bash
# ============================================================================
# clock_skew.sh : port register skew and insertion delay across levels
# ============================================================================
# Usage: clock_skew.sh OUT_DIR PERIOD_PS
# Judges the arrivals that the flat sessions in OUT_DIR wrote. Exits 2,
# and reports the check as not run, while any level has no clock tree.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
period=$2
result=$out/clock_skew.txt
rm -f "$result"

fail() {
  echo "clock skew: FAIL, $*" | tee -a "$result"
  exit 1
}

[ -f "$out/status.txt" ] || fail "no record of the flat sessions in $out"
if grep -q '^missing ' "$out/status.txt"; then
  while read -r line; do
    echo "clock skew: FAIL, $line" | tee -a "$result"
  done < <(grep '^missing ' "$out/status.txt")
  exit 1
fi
grep -q '^sessions run' "$out/status.txt" || fail "$(head -1 "$out/status.txt")"

tee -a "$result" < "$out/trees.txt"
if grep -q '^clock tree [a-z_]*: none' "$out/trees.txt"; then
  echo "clock skew: N/A, not run: the clock tree is not built in every level" | tee -a "$result"
  exit 2
fi

for corner in SS FF; do
  grep -q "^clock $corner:" "$out/$corner.log" 2>/dev/null || fail "no arrivals at $corner, see $out/$corner.log"
done
python3 -B checks/targets/clock_skew.py "$period" "$out"/arrivals.SS.txt "$out"/arrivals.FF.txt | tee -a "$result"
exit "${PIPESTATUS[0]}"
