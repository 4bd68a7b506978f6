#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

block=flow/hydrus_rpf
logs=$BUILD/logs
reports=$BUILD/reports

session() {
    local log=$1
    shift
    local script=${@: -1}
    local vars=("${@:1:$#-1}")
    if ! env "${vars[@]}" $PIN openroad -no_init -no_splash -threads "$THREADS" -exit "$script" > "$logs/$log.log" 2>&1; then
        tail -20 "$logs/$log.log"
        echo "eco close: session $log failed"
        exit 1
    fi
}

figure() {
    awk -v key="$2" '$1 == key { print $2 }' "$1"
}

# the routed ECO on its own parasitics, one corner and mode a session, as the closure rounds judge theirs
session extract_route EXTRACT_STAGE=route $block/extract.tcl
pids=()
for spec in "func ss" "func ff" "shift ff"; do
    set -- $spec
    session "judge_route_$1_$2" JUDGE_STAGE=route JUDGE_MODE="$1" JUDGE_CORNER="$2" SDC="$SDC" SHIFT_SDC="$SHIFT_SDC" \
        $block/close_judge.tcl &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco close: judging failed"; exit 1; }
done

setup=$(figure "$reports/route_judge_func_ss.txt" func_setup_ps)
hold=$(figure "$reports/route_judge_func_ff.txt" func_hold_ps)
shift_hold=$(figure "$reports/route_judge_shift_ff.txt" shift_hold_ps)
slew=$(figure "$reports/route_judge_func_ss.txt" max_slew_pins)
cap=$(figure "$reports/route_judge_func_ss.txt" max_capacitance_pins)
markers=$(figure "$reports/route_violations.txt" violations)
for value in "$setup" "$hold" "$shift_hold" "$slew" "$cap" "$markers"; do
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "eco close: judging gave no figure"; exit 1; }
done
echo "eco close: routed ECO setup_ss $setup, hold_ff $hold, shift_ff $shift_hold, slew $slew, cap $cap, markers $markers"

met=$(awk -v a="$setup" -v b="$hold" -v c="$shift_hold" 'BEGIN { print (a >= 0 && b >= 0 && c >= 0) }')
if [ "$met" = 1 ] && [ "$slew" -eq 0 ] && [ "$cap" -eq 0 ] && [ "$markers" -eq 0 ]; then
    cp "$BUILD/route.odb" "$BUILD/closed.odb"
    echo "eco close: met after the ECO's own routing, no closure round"
    exit 0
fi
exec $block/close.sh
