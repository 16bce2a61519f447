#!/bin/bash
# ============================================================================
# equiv.sh : eqcheck of a level's last netlist against its RTL
# ============================================================================
# tools/equiv.sh LEVEL NETLIST THREADS

set -euo pipefail
level=$1
netlist=$(readlink -f "$2")
threads=${3:-4}
root=$(pwd)
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
work=$(readlink -f build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Libraries at the slow corner, unpacked, the SRAM macros last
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

# Reference from the RTL, package first, without the scan outputs that
# the chains drive only after layout
boxes=()
[ "$level" = cfe_top ] && boxes=(--blackbox cfe_log --blackbox cfe_reader)
sources=($(ls "$root"/rtl/*_pkg.sv) $(ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$'))
(cd "$work" && gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" \
  --all-boxes --remove-port scan_out --findings in/ref.findings -o in/ref.v "${sources[@]}") \
  > "$work/ref.log" 2>&1
[ -f "$work/in/ref.v.boxes" ] || : > "$work/in/ref.v.boxes"

# Netlist copy without the scan outputs and the cells that have no logic
perl -0pe '
  s/,\s*scan_out\)/)/; s/\(\s*scan_out,/(/; s/,\s*scan_out,/,/;
  s/^\s*output\s+(\[\d+:\d+\]\s+)?scan_out;/ wire $1scan_out;/m;
  s/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n//mg;
' "$netlist" > "$work/in/net.v"

# Hints from synthesis
cp -r "$root/build/$level/stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
echo "equiv: $level exit $status"
exit $status
