#!/bin/sh
# ============================================================================
# run.sh : build and check the Murphi protocol models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
models=${*:-cfe_messages cfe_log_pipeline}

mkdir -p "$work" || exit 1
status=0

for model in $models; do
  log=$work/$model.log

  # generate and compile
  if ! rumur --threads "$threads" --output "$work/$model.c" "$here/$model.m"; then
    echo "$model: FAIL (generation)"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "$model: FAIL (compilation)"
    status=1
    continue
  fi

  # check, with a time limit so that no run is left undecided
  start=$(date +%s)
  timeout "$limit" "$work/$model" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)

  if [ "$rc" -eq 124 ]; then
    echo "$model: UNDECIDED after ${seconds} s (time limit), see $log"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "$model: FAIL, ${states:-no state count}, ${seconds} s, see $log"
    grep -m 1 -A 2 "error trace for" "$log" | tail -n 1
    status=1
  else
    echo "$model: PASS, ${states}, ${seconds} s"
  fi
done

exit $status
