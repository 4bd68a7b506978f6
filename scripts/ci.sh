#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

function_checks() {
    signoff run signoff/hydrus_rpf.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 6
}

# function checks run beside the flow, which keeps eight threads busy
function_checks > build/ci/function.log 2>&1 &
function_pid=$!

step model python3 model/hydrus_model.py --check
step flow make ci-flow THREADS=8
step clock_report env CHECK_ODB=build/hydrus_rpf/place.odb \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl
step fourstate make fourstate THREADS=4
step scan_sim make scan-sim THREADS=4
step bench_8x4 make bench-8x4 THREADS=4

if wait $function_pid; then
    echo "ci: function passed"
    passed=$((passed + 1))
else
    echo "ci: function FAILED, last lines of build/ci/function.log:"
    tail -25 build/ci/function.log
    failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|SIGNOFF|OPEN)' build/ci/function.log
grep -E '^(PASS|FAIL|CHECK|setup|hold|clk_core_flops|cells)' build/ci/flow.log build/ci/clock_report.log | cut -d: -f2-
grep -E '^(FOURSTATE|SCAN SHIFT|BENCH)' build/ci/fourstate.log build/ci/scan_sim.log build/ci/bench_8x4.log | cut -d: -f2-

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
