#!/usr/bin/env bash
# usage: reset_x.sh WORK_DIR netlist|rtl FILE...
# environment: SIM_RUN (simulator command with {top} and {files}), CELL_MODELS, SRAM_MODELS, SIM_TIMEOUT
set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: reset_x.sh WORK_DIR netlist|rtl FILE..."
work=$1
form=$2
shift 2
[ "$form" = netlist ] || [ "$form" = rtl ] || fail "unknown form $form"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
[ -n "${CELL_MODELS:-}" ] && [ -n "${SRAM_MODELS:-}" ] || fail "CELL_MODELS or SRAM_MODELS is not set"
here=$(cd "$(dirname "$0")" && pwd)
bench=$here/../tests/reset_x_tb.sv
for file in "$@" $CELL_MODELS $SRAM_MODELS "$bench"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work"

# the rtl instantiates kit cells too, so both forms take the cell models
start=$(date +%s)
printf '%s\n' $CELL_MODELS $SRAM_MODELS "$@" "$bench" > "$work/reset_x_$form.f"
command=${SIM_RUN//\{top\}/reset_x_tb}
command=${command//\{files\}/$work/reset_x_$form.f}
timeout "${SIM_TIMEOUT:-300}" $command > "$work/reset_x_$form.log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))
sed -n '/^output /,/^resets /p' "$work/reset_x_$form.log"
[ $status -ne 124 ] || fail "simulator timed out after ${SIM_TIMEOUT:-300} s, see $work/reset_x_$form.log"
[ $status -eq 0 ] || fail "$form: simulator exit $status, see $work/reset_x_$form.log"
grep -q '^PASS reset from unknown state$' "$work/reset_x_$form.log" || fail "no pass line in $work/reset_x_$form.log"
echo "PASS $form: no control output unknown after reset, in $elapsed s"
