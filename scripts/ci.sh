#!/usr/bin/env bash
# landing checks: function group, flow to global placement, equivalence,
# early sign-off, the floorplan check, the delivered release's bench and the
# equivalence of its synthesized netlist, and for the 2.8 GS/s grade the
# delivered testbench on its own copy, flow to global placement, floorplan
# check, equivalence and early sign-off, and the ECO configurations read
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

function_group() {
    signoff run signoff/scheldt_cal.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8
}

r14_function_group() {
    make r14-src &&
    signoff run signoff/scheldt_cal_r14.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-r14-function -j 8
}

early() {
    signoff run signoff/scheldt_cal.toml --early build/flow/03_global_place.def --out build/signoff/ci-early -j 8
}

grade_function_group() {
    make r14-src &&
    signoff run signoff/scheldt_cal_2g8_r14.toml --only design,bench --out build/signoff/ci-2g8-function -j 8
}

grade_early() {
    signoff run signoff/scheldt_cal_2g8.toml --early build/2g8/flow/03_global_place.def --out build/signoff/ci-2g8-early -j 8
}

step model python3 model/test_model.py
step function function_group
step flow make flow-ci
step floorplan_bad_input make check-bad-input PLACED_DEF=build/flow/03_global_place.def
step equivalence make equiv EQUIV_NETLIST=build/flow/03_global_place.v EQUIV_DIR=build/equiv_placed
step early early
step r14_function r14_function_group
step r14_equivalence make r14-eco-equiv
step grade_function grade_function_group
step grade_flow make grade-flow-ci
step grade_equivalence make grade-equiv-placed
step grade_early grade_early
step r13_config signoff validate signoff/scheldt_cal_r13.toml
step r13_grade_config signoff validate signoff/scheldt_cal_2g8_r13.toml
step r14_config signoff validate signoff/scheldt_cal_r14.toml
step r14_grade_config signoff validate signoff/scheldt_cal_2g8_r14.toml

for name in function early r14_function grade_function grade_early; do
    if [ -f "build/ci/$name.log" ] && ! verdict "build/ci/$name.log"; then
        echo "$name: no passing verdict line"
    fi
done

echo "ci: ${failures[*]:-none failed}, $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
