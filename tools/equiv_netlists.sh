#!/bin/bash
# ============================================================================
# equiv_netlists.sh : eqcheck of a revision's netlist against its base
# ============================================================================
# tools/equiv_netlists.sh LEVEL BASE_NETLIST REVISION_NETLIST THREADS
# Both netlists carry the same scan chains, so the scan outputs stay in
# both and scan_en is left free, which compares the shift mode too. The
# cells with no logic are taken out of both copies.

set -euo pipefail
level=$1
base=$(readlink -f "$2")
revision=$(readlink -f "$3")
threads=${4:-4}
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
work=$(readlink -f build)/eco/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
              "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    name=$(basename "$file" .gz)
    case "$file" in
      *.gz) zcat "$file" > "$work/in/$name" ;;
      *)    cp "$file" "$work/in/$name" ;;
    esac
    libs+=("in/$name")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  cp "$platform/lib/NLDM/$macro.lib" "$work/in/$macro.lib"
  libs+=("in/$macro.lib")
done

strip() {
  perl -0pe 's/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n//mg' "$1" > "$2"
}
strip "$base" "$work/in/base.v"
strip "$revision" "$work/in/revision.v"
: > "$work/in/none.boxes"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/base.v', 'in/none.boxes']
  - ['in/revision.v', 'in/none.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
echo "equiv: $level revision against base, exit $status"
exit $status
