#!/bin/bash
# ============================================================================
# top_drc.sh : the kit's DRC deck over the top, in strips side by side
# ============================================================================
# Usage: top_drc.sh OUT_DIR GDS DEF LAYER_MAP_LYT DECK READER_RUN STOCK_MORE CASE -- MACRO.lef ...
# CASE is "-" for none.

out=$1 gds=$2 def=$3 lyt=$4 deck=$5 reader_run=$6 stock_more=$7 case_file=$8
shift 9
macro_lefs=("$@")

# The top's own cells on M1 and V1, whose standard cells make M1 the
# slowest layer by far, and the whole die above M1, each in vertical
# strips. Each strip overlaps its neighbours, and only markers whose
# centre lies in its own share are kept, so that cuts at its edges count
# nowhere.
cell_layers=M1,V1,M2
whole_layers=M2,M3,M4,M5,M6,M7,V2,V3,V4,V5,V6
strips=7
overlap=4

mkdir -p "$out"
read -r die_width die_height < <(awk '/^DIEAREA/ {print $7 / 1000, $8 / 1000; exit}' "$def")
if [ -z "$die_width" ]; then
  echo "top drc: FAIL, no DIEAREA in $def"
  exit 2
fi

runs=()
reports=()
prepare() {
  local run=$1
  shift
  if [ "$case_file" != "-" ]; then
    set -- "$@" --case "$case_file"
  fi
  python3 -B checks/targets/drc_layout.py "$lyt" "$gds" "$out/$run.gds" "$@" -- "${macro_lefs[@]}" \
    > "$out/$run.layout.log" 2>&1 || { cat "$out/$run.layout.log"; echo "top drc: FAIL, no layout for the deck"; exit 2; }
  runs+=("$run")
}

if [ "$case_file" != "-" ]; then
  prepare cells --layers "$cell_layers" --without cfe_log,cfe_reader
  reports+=("$out/cells.lyrdb=$cell_layers")
  prepare whole --layers "$whole_layers"
  reports+=("$out/whole.lyrdb=$whole_layers")
else
  for ((index = 0; index < strips; index++)); do
    left=$(echo "$die_width * $index / $strips" | bc -l)
    right=$(echo "$die_width * ($index + 1) / $strips" | bc -l)
    window="$(echo "$left - $overlap" | bc -l),0,$(echo "$right + $overlap" | bc -l),$die_height"
    prepare "cells$index" --layers "$cell_layers" --without cfe_log,cfe_reader --window "$window"
    reports+=("$out/cells$index.lyrdb=$cell_layers@$left:$right")
    prepare "strip$index" --layers "$whole_layers" --window "$window"
    reports+=("$out/strip$index.lyrdb=$whole_layers@$left:$right")
  done
fi

# Eight runs side by side, each with the deck's own threads
side_by_side=8
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $side_by_side ]; do wait -n; done
  ( klayout -b -r "$deck" -rd in_gds="$out/$run.gds" -rd report_file="$out/$run.lyrdb" > "$out/$run.deck.log" 2>&1
    echo $? > "$out/$run.status" ) &
done
wait
status=0
for run in "${runs[@]}"; do
  if [ "$(cat "$out/$run.status" 2>/dev/null)" != "0" ]; then
    tail -5 "$out/$run.deck.log"
    echo "top drc: FAIL, the deck stopped on $run"
    status=2
  fi
done
[ $status -eq 0 ] || exit $status

python3 -B checks/targets/drc_markers.py cfe_top "$reader_run" "$stock_more" "${reports[@]}"
