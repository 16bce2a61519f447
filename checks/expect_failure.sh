#!/bin/bash
# ============================================================================
# expect_failure.sh : a check must fail on its bad case
# ============================================================================
# Usage: expect_failure.sh CASE LOG COMMAND...
# Passes when COMMAND exits non-zero and its output holds every line of
# CASE that starts with "expect".

case_file=$1
log=$2
shift 2

"$@" > "$log" 2>&1
status=$?

failed=0
if [ "$status" -eq 0 ]; then
  echo "case $case_file: the check passed the bad input"
  failed=1
fi
expected=$(grep -c '^expect ' "$case_file")
if [ "$expected" -eq 0 ]; then
  echo "case $case_file: no expect line"
  failed=1
fi
while read -r _ line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "case $case_file: missing \"$line\""
    failed=1
  fi
done < <(grep '^expect ' "$case_file")

if [ "$failed" -ne 0 ]; then
  echo "case $case_file: FAIL (see $log)"
  exit 1
fi
echo "case $case_file: PASS, the check failed with exit $status and the expected lines"
