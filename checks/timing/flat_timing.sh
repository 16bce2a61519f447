#!/bin/bash
# ============================================================================
# flat_timing.sh : verdict of the flat timing sessions
# ============================================================================
# Usage: flat_timing.sh OUT_DIR
# FLAT_JUDGE lists the periods whose negative slack fails the check (694
# for the base revision); every period of FLAT_PERIODS is reported.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
periods=${FLAT_PERIODS:-694 666}
judged=${FLAT_JUDGE:-694}
table=$out/result.txt
rm -f "$table" "$out/paths.txt"

fail() {
  echo "flat timing: FAIL, $*" | tee -a "$table"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs and sessions
# ----------------------------------------------------------------------------

[ -f "$out/status.txt" ] || fail "no record of the sessions in $out"
if grep -q '^missing ' "$out/status.txt"; then
  while read -r line; do
    echo "flat timing: FAIL, $line" | tee -a "$table"
  done < <(grep '^missing ' "$out/status.txt")
  exit 1
fi
grep -q '^sessions run' "$out/status.txt" || fail "$(head -1 "$out/status.txt")"
sed 's/^source \([a-z_]*\) /flat timing: \1 from the /' "$out/sources.txt" | tee -a "$table"
clocks=$(sed -n 's/^sessions run, clocks //p' "$out/status.txt")
echo "flat timing: clocks $clocks" | tee -a "$table"

# ----------------------------------------------------------------------------
# Figures of each corner and period
# ----------------------------------------------------------------------------

failed=0
worst=""
printf "%-7s %-7s %10s %12s %9s %10s %10s %9s  %s\n" corner period "setup ps" "setup tns" "hold ps" \
  unannotated partial mismatch result | tee -a "$table"
for period in $periods; do
  for corner in SS FF; do
    log=$out/$corner.log
    if ! grep -q "^flat $corner $period done" "$log" 2>/dev/null; then
      printf "%-7s %-7s %s\n" "$corner" "$period" "did not finish, see $log" | tee -a "$table"
      [[ " $judged " == *" $period "* ]] && failed=1
      continue
    fi
    setup=$(awk -v t="flat $corner $period setup worst" 'index($0, t) == 1 {print $6}' "$log")
    tns=$(awk -v t="flat $corner $period setup tns" 'index($0, t) == 1 {print $6}' "$log")
    hold=$(awk -v t="flat $corner $period hold worst" 'index($0, t) == 1 {print $6}' "$log")
    loaded=$(awk -v t="flat $corner unannotated" 'index($0, t) == 1 {print $6}' "$log")
    partial=$(awk -v t="flat $corner unannotated" 'index($0, t) == 1 {print $8}' "$log")
    # Parasitics that name an instance, pin or net the netlist lacks
    mismatch=$(grep -cE '^Warning [0-9]+: \S+\.spef line [0-9]+, .* not found\.$' "$log")
    [ -n "$setup" ] && [ -n "$hold" ] && [ -n "$loaded" ] || fail "unparsed session log $log"
    result=reported
    if [[ " $judged " == *" $period "* ]]; then
      result=PASS
      if awk -v s="$setup" -v h="$hold" -v u="$loaded" -v m="$mismatch" 'BEGIN {exit !(s < 0 || h < 0 || u > 0 || m > 0)}'; then
        result=FAIL
        failed=1
        worst="$worst, $corner $period setup $setup hold $hold ps"
        [ "$loaded" -eq 0 ] || worst="$worst, $loaded loaded drivers unannotated"
        [ "$mismatch" -eq 0 ] || worst="$worst, $mismatch parasitics not in the netlist"
      fi
    fi
    printf "%-7s %-7s %10s %12s %9s %10s %10s %9s  %s\n" "$corner" "$period" "$setup" "$tns" "$hold" \
      "$loaded" "$partial" "$mismatch" "$result" | tee -a "$table"
  done
done

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

grep -h "^flat [A-Z]* [0-9]* path" "$out"/SS.log "$out"/FF.log 2>/dev/null | \
  awk '{printf "%-3s %-4s %-6s %-20s %9s  %s -> %s\n", $2, $3, $6, $5, $7, $8, $9}' > "$out/paths.txt"
{
  echo
  echo "Worst path, and worst path across partition pins, in ps (all classes in $out/paths.txt):"
  for period in $periods; do
    for corner in SS FF; do
      for check in setup hold; do
        awk -v c="$corner" -v p="$period" -v k="$check" '$1 == c && $2 == p && $3 == k && $4 == "all"' "$out/paths.txt"
        awk -v c="$corner" -v p="$period" -v k="$check" '$1 == c && $2 == p && $3 == k && $4 != "all" && $5 != "none"' \
          "$out/paths.txt" | sort -k5,5g | head -1
      done
    done
  done
  echo
} | tee -a "$table"

if [ "$failed" -ne 0 ]; then
  echo "flat timing: FAIL at ${judged// /, } ps${worst}" | tee -a "$table"
  exit 1
fi
echo "flat timing: PASS at ${judged// /, } ps" | tee -a "$table"
