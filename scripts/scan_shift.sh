#!/usr/bin/env bash
# usage: scan_shift.sh WORK_DIR NETLIST
# environment: SIM_RUN (simulator command with {top} and {files}), CELL_MODELS, SRAM_MODELS, SIM_TIMEOUT
set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scan_shift.sh WORK_DIR NETLIST"
work=$1
netlist=$2
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
[ -n "${CELL_MODELS:-}" ] && [ -n "${SRAM_MODELS:-}" ] || fail "CELL_MODELS or SRAM_MODELS is not set"
here=$(cd "$(dirname "$0")" && pwd)
bench=$here/../tests/scan_shift_tb.sv
for file in "$netlist" $CELL_MODELS $SRAM_MODELS "$bench"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work"

# chains from the netlist
start=$(date +%s)
python3 "$here/scan_shift_chains.py" "$netlist" "$work/chains.args" > "$work/chains.txt" 2>&1
status=$?
cat "$work/chains.txt"
[ $status -eq 0 ] || fail "chain trace of $netlist"

# shift simulation
printf '%s\n' $CELL_MODELS $SRAM_MODELS "$netlist" "$bench" > "$work/scan_shift.f"
cat "$work/chains.args" >> "$work/scan_shift.f"
command=${SIM_RUN//\{top\}/scan_shift_tb}
command=${command//\{files\}/$work/scan_shift.f}
timeout "${SIM_TIMEOUT:-300}" $command > "$work/scan_shift.log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))
sed -n '/^chain /,$p' "$work/scan_shift.log" | grep -v -i 'warning' | grep -v '^PASS\|^FAIL'
[ $status -ne 124 ] || fail "simulator timed out after ${SIM_TIMEOUT:-300} s, see $work/scan_shift.log"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/scan_shift.log"
grep -q '^PASS scan shift$' "$work/scan_shift.log" || fail "no pass line in $work/scan_shift.log"
echo "PASS scan shift through 8 chains in $elapsed s"
