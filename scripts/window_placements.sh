#!/usr/bin/env bash
# usage: window_placements.sh WORK_DIR CASES_DIR FILE...
# environment: CELL_MODELS, SRAM_MODELS, THREADS (default 4), CPUS (optional cpu list),
# PERIODS (default "12.698 11.428"), PLACEMENTS (default 12)
# The workload run, seed 1, with the power-up release moved by 0 to PLACEMENTS-1
# core cycles, which moves the capture windows within the traffic loop. FILE...
# are the RTL, the testbench package and the testbench, the testbench last.
set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: window_placements.sh WORK_DIR CASES_DIR FILE..."
work=$1
cases=$2
shift 2
threads=${THREADS:-4}
periods=${PERIODS:-12.698 11.428}
placements=${PLACEMENTS:-12}
pin=()
if [ -n "${CPUS:-}" ]; then
  pin=(taskset -c "$CPUS")
fi
[ -n "${CELL_MODELS:-}" ] && [ -n "${SRAM_MODELS:-}" ] || fail "CELL_MODELS or SRAM_MODELS is not set"
for file in $CELL_MODELS $SRAM_MODELS "$@"; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -d "$cases" ] || fail "missing case folder $cases"
mkdir -p "$work/logs"
work=$(cd "$work" && pwd)
cases=$(cd "$cases" && pwd)

# probe copy of the testbench: the power-up hold grows by whole released periods,
# which the testbench turns into the same number of extra core and obs edges
files=("$@")
bench=${files[-1]}
unset 'files[-1]'
hold='hold = 500.0 + 50.0 * rng.uniform();'
[ "$(grep -cF "$hold" "$bench")" = 1 ] || fail "the testbench has no single power-up hold line: $hold"
pattern=$(printf '%s' "$hold" | sed 's/[]\/$*.^[]/\\&/g')
sed "s/^\( *\)$pattern/\1void'(\$value\$plusargs(\"placement_cycles=%d\", placement_cycles));\n\1hold = 500.0 + 50.0 * rng.uniform() + placement_cycles * RELEASED_PERIOD;/; \
  s/^\( *\)real hold;/\1real hold;\n\1int placement_cycles = 0;/" \
  "$bench" > "$work/scheldt_cal_tb.sv"
grep -q 'placement_cycles \* RELEASED_PERIOD' "$work/scheldt_cal_tb.sv" && grep -q 'plusargs("placement_cycles' "$work/scheldt_cal_tb.sv" ||
  fail "the probe edit did not apply to $bench"

# build
"${pin[@]}" verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module scheldt_cal_tb --prefix Vplacement -o placement_bench --Mdir "$work/obj" --build-jobs "$threads" \
  $(readlink -f $CELL_MODELS $SRAM_MODELS "${files[@]}") "$work/scheldt_cal_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "build failed, see $work/build.log"; }

# runs
for period in $periods; do
  for ((placement = 0; placement < placements; placement++)); do
    echo "$period $placement"
  done
done | "${pin[@]}" xargs -P "$threads" -L 1 sh -c \
  "\"$work/obj/placement_bench\" +verilator+seed+1 +test=workload +seed=1 +cases=$cases +period_ns=\$0 \
    +placement_cycles=\$1 > \"$work/logs/workload.\$0.\$1.log\" 2>&1; true"

# table
status=0
printf '%-9s %-9s %-14s %-14s %-14s %-14s %s\n' period placement current_start current_end delay_start delay_end verdict
for period in $periods; do
  for ((placement = 0; placement < placements; placement++)); do
    log=$work/logs/workload.$period.$placement.log
    current=$(sed -n 's/^current error seen by the traffic: \([0-9.]*\) LSB at the start, \([0-9.]*\) LSB over the last 8 updates$/\1 \2/p' "$log")
    delay=$(sed -n 's/^delay error seen by the traffic: \([0-9.]*\) LSB at the start, \([0-9.]*\) LSB over the last 8 updates$/\1 \2/p' "$log")
    if grep -q '^BENCH PASS' "$log"; then
      verdict=pass
    elif grep -q '^BENCH FAIL' "$log"; then
      verdict="fail: $(sed -n 's/^ERROR at [^:]*: //p' "$log" | paste -sd ';')"
    else
      verdict=""
    fi
    if [ -z "$current" ] || [ -z "$delay" ] || [ -z "$verdict" ]; then
      echo "FAIL $log: no error figures or no verdict"
      status=1
      continue
    fi
    printf '%-9s %-9s %-14s %-14s %-14s %-14s %s\n' "$period" "$placement" $current $delay "$verdict"
  done
done
exit $status
