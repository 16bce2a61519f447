#!/bin/bash
# ============================================================================
# flat_sessions.sh : flat timing sessions of the whole engine
# ============================================================================
# Usage: flat_sessions.sh OUT_DIR
# STA and ESTIMATE hold the command lines of the timer and of the wire
# estimate. The sessions' verdicts are drawn by flat_timing.sh and
# clock_skew.sh, so this script always exits 0 and records what stopped it.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
build=${BUILD:-build}
periods=${FLAT_PERIODS:-694 666}
arrival_period=${ARRIVAL_PERIOD:-694}
threads=${CHECK_THREADS:-2}
levels="cfe_log cfe_reader cfe_top"
mkdir -p "$out"
: "${STA:?the timer's command line}" "${ESTIMATE:?the wire estimate's command line}"

stop() {
  echo "$*" >> "$out/status.txt"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# Sign-off's files after a whole run, then the flow's routed files, then
# the placed netlist with wires estimated from the placement.

declare -A kind
files=()
for level in $levels; do
  signed=$build/signoff/$level
  if [ -f "$signed/layout/final.v" ]; then
    kind[$level]=signoff
    slow=$(ls "$signed"/parasitics/*.spef 2>/dev/null | grep -iE 'slow|ss|max' | head -1)
    fast=$(ls "$signed"/parasitics/*.spef 2>/dev/null | grep -iE 'fast|ff|min' | head -1)
    files+=("$signed/layout/final.v=$level.v" "${slow:-$signed/parasitics/SLOW.spef}=$level.SS.spef"
            "${fast:-$signed/parasitics/FAST.spef}=$level.FF.spef")
  elif [ -f "$build/$level/final.v" ]; then
    kind[$level]=routed
    files+=("$build/$level/final.v=$level.v" "$build/$level/final.spef=$level.spef")
  else
    kind[$level]=placed
    files+=("$build/$level/place.v=$level.v" "$build/$level/place.def=$level.def")
    if [ "$level" = cfe_top ]; then
      for block in cfe_log cfe_reader; do
        files+=("$build/$block/$block.lef=$block.lef" "$build/$block/$block.SS.lib=$block.SS.lib")
      done
    fi
  fi
done

# Sessions whose inputs, scripts and constraints are all unchanged stand,
# so that flat-timing and clock-skew made one after the other share them
signature() {
  { echo "$periods $arrival_period"
    cat checks/timing/flat_sessions.sh checks/timing/*.tcl constraints/cfe_clock.sdc constraints/cfe_top.ports.sdc
    md5sum "$@" | cut -d' ' -f1
  } | md5sum
}

sources=()
for pair in "${files[@]}"; do
  sources+=("${pair%%=*}")
done
missing=()
for file in "${sources[@]}"; do
  [ -f "$file" ] || missing+=("$file")
done
if [ "${#missing[@]}" -eq 0 ] && grep -q '^sessions run' "$out/status.txt" 2>/dev/null \
   && [ "$(signature "${sources[@]}")" = "$(cat "$out/signature.txt" 2>/dev/null)" ]; then
  echo "flat sessions: inputs unchanged, the sessions of $out stand"
  exit 0
fi

rm -rf "$out"/inputs "$out"/*.log "$out"/*.rpt "$out"/*.txt
if [ "${#missing[@]}" -ne 0 ]; then
  printf "missing %s\n" "${missing[@]}" > "$out/status.txt"
  exit 0
fi

# Every file is checked before any is copied, and the sessions read the
# copies, since the flow may rewrite a level meanwhile
mkdir -p "$out/inputs"
for pair in "${files[@]}"; do
  cp -p "${pair%%=*}" "$out/inputs/${pair#*=}" || stop "cannot copy ${pair%%=*}"
done
copies=()
for pair in "${files[@]}"; do
  copies+=("$out/inputs/${pair#*=}")
done

declare -A spef_SS spef_FF
for level in $levels; do
  copy=$out/inputs/$level
  case ${kind[$level]} in
    signoff)
      echo "source $level sign-off netlist and extracted parasitics ($build/signoff/$level)" >> "$out/sources.txt"
      spef_SS[$level]=$copy.SS.spef
      spef_FF[$level]=$copy.FF.spef ;;
    routed)
      echo "source $level routed netlist and the flow's parasitics ($build/$level/final.v)" >> "$out/sources.txt"
      spef_SS[$level]=$copy.spef
      spef_FF[$level]=$copy.spef ;;
    placed)
      echo "source $level placed netlist, wires estimated from the placement ($build/$level/place.v)" >> "$out/sources.txt"
      blocks=""
      libs=""
      if [ "$level" = cfe_top ]; then
        blocks="$out/inputs/cfe_log.lef $out/inputs/cfe_reader.lef"
        libs="$out/inputs/cfe_log.SS.lib $out/inputs/cfe_reader.SS.lib"
      fi
      spef_SS[$level]=$copy.estimated.spef
      spef_FF[$level]=$copy.estimated.spef
      BLOCK_LEFS="$blocks" BLOCK_LIBS="$libs" DEF=$copy.def SPEF=$copy.estimated.spef \
        $ESTIMATE checks/timing/estimate_spef.tcl > "$out/$level.estimate.log" 2>&1 \
        || stop "wire estimate of $level failed, see $out/$level.estimate.log" ;;
  esac
done

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

propagate=1
for level in $levels; do
  python3 -B checks/targets/clock_tree.py $level "$out/inputs/$level.v" >> "$out/trees.txt"
  case $? in
    0) ;;
    2) propagate=0 ;;
    *) stop "clock tree of $level not read, see $out/trees.txt" ;;
  esac
done

# ----------------------------------------------------------------------------
# One session a corner, timing every period
# ----------------------------------------------------------------------------

netlists="$out/inputs/cfe_log.v $out/inputs/cfe_reader.v $out/inputs/cfe_top.v"
corner_spefs() {
  local -n table=spef_$1
  local pairs="- ${table[cfe_top]} u_log ${table[cfe_log]}"
  for copy in 0 1 2 3; do
    pairs="$pairs u_reader$copy ${table[cfe_reader]}"
  done
  echo "$pairs"
}

running=0
for corner in SS FF; do
  CORNER=$corner PERIODS="$periods" ARRIVAL_PERIOD=$arrival_period PROPAGATE=$propagate OUT=$out \
    NETLISTS="$netlists" SPEFS="$(corner_spefs $corner)" \
    $STA checks/timing/flat_timing.tcl > "$out/$corner.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "sessions run, clocks $([ "$propagate" -eq 1 ] && echo propagated || echo ideal)" >> "$out/status.txt"
signature "${copies[@]}" > "$out/signature.txt"
