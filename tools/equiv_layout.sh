#!/bin/bash
# usage: equiv_layout.sh NETLIST GOLDEN OUT
# Proves a routed NETLIST equal to GOLDEN, the synthesized netlist that the
# layout was built from, register by register in functional mode. With
# equiv.sh on GOLDEN this proves NETLIST equal to the RTL. Settings come from
# tools.mk through the environment. Only an exit of 0 from eqcheck passes.
set -euo pipefail

netlist=$1
golden=$2
out=$(realpath -m "$3")
for file in "$netlist" "$golden" $SLOW_LIB $MACRO_LIBS; do
    [ -e "$file" ] || { echo "equiv_layout: $file is missing" >&2; exit 2; }
done

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/in"

# the scan outputs are tied low before the chains are stitched
python3 tools/drop_port.py scheldt_cal scan_out "$golden" "$out/in/golden.v"
python3 tools/drop_port.py scheldt_cal scan_out "$netlist" "$out/in/netlist.v"

# The clock tree stage splits each lane clock gate into copies, one for each
# part of its sinks, so the registers may take copies of their gate.
liberty=$(printf "'%s', " $SLOW_LIB $MACRO_LIBS)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
verilog_design1_top: scheldt_cal
verilog_design2_top: scheldt_cal
liberty_files: [${liberty%, }]
registers: paired
cloned_gates: allow
clock: [clk_core, clk_obs, clk_ring, clk_scan]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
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
    echo "equiv_layout: eqcheck exited $status, see $out/run.log" >&2
    exit 1
fi
