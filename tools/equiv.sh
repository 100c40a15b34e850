#!/bin/bash
# usage: equiv.sh NETLIST HINTS OUT
# Proves NETLIST equal to the RTL in functional mode. HINTS is the stages
# folder of the synthesis run. Settings come from tools.mk through the
# environment. Only an exit of 0 from eqcheck passes.
set -euo pipefail

netlist=$1
hints=$2
out=$(realpath -m "$3")
for file in "$netlist" "$hints" $SLOW_LIB $MACRO_LIBS $RTL_FILES; do
    [ -e "$file" ] || { echo "equiv: $file is missing" >&2; exit 2; }
done
[ -n "$RTL_FILES" ] || { echo "equiv: design.json lists no RTL files" >&2; exit 2; }

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/in"

libraries=()
for lib in $SLOW_LIB $MACRO_LIBS; do
    libraries+=(--lib "$lib")
done
includes=()
for dir in $RTL_INC; do
    includes+=(-I "$dir")
done

# the scan outputs are tied low in the RTL and driven by the chains once stitched
$SYNTH ref --top scheldt_cal "${libraries[@]}" "${includes[@]}" -G "LANES=$LANES" --threads "$THREADS" \
    --remove-port scan_out --findings "$out/in/ref.findings" -o "$out/in/ref.v" $RTL_FILES \
    > "$out/ref.log" 2>&1 || { tail -n 20 "$out/ref.log" >&2; exit 2; }
python3 tools/drop_port.py scheldt_cal scan_out "$netlist" "$out/in/netlist.v"
cp -r "$hints" "$out/in/stages"

# an x that the RTL writes may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$out/in/ref.findings"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " $SLOW_LIB $MACRO_LIBS)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: scheldt_cal
verilog_design2_top: scheldt_cal
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_obs, clk_ring, clk_scan]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: eqcheck exited $status, see $out/run.log" >&2
    exit 1
fi
