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

# a stage on its own parasitics, one corner and mode a session, as the closure rounds judge theirs
judge() {
    local stage=$1 pids=() spec
    session "extract_$stage" EXTRACT_STAGE="$stage" $block/extract.tcl
    for spec in "func ss" "func ff" "shift ff"; do
        set -- $spec
        session "judge_${stage}_$1_$2" JUDGE_STAGE="$stage" JUDGE_MODE="$1" JUDGE_CORNER="$2" SDC="$SDC" \
            SHIFT_SDC="$SHIFT_SDC" $block/close_judge.tcl &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "eco close: judging $stage failed"; exit 1; }
    done
    setup=$(figure "$reports/${stage}_judge_func_ss.txt" func_setup_ps)
    hold=$(figure "$reports/${stage}_judge_func_ff.txt" func_hold_ps)
    shift_hold=$(figure "$reports/${stage}_judge_shift_ff.txt" shift_hold_ps)
    slew=$(figure "$reports/${stage}_judge_func_ss.txt" max_slew_pins)
    cap=$(figure "$reports/${stage}_judge_func_ss.txt" max_capacitance_pins)
    markers=$(figure "$reports/${stage}_violations.txt" violations)
    for value in "$setup" "$hold" "$shift_hold" "$slew" "$cap" "$markers"; do
        [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "eco close: judging $stage gave no figure"; exit 1; }
    done
    printf '%-8s %10s %10s %10s %6s %6s %7s\n' "$stage" "$setup" "$hold" "$shift_hold" "$slew" "$cap" "$markers" | tee -a "$table"
}

met() {
    [ "$(awk -v a="$setup" -v b="$hold" -v c="$shift_hold" 'BEGIN { print (a >= 0 && b >= 0 && c >= 0) }')" = 1 ] &&
        [ "$slew" -eq 0 ] && [ "$cap" -eq 0 ] && [ "$markers" -eq 0 ]
}

table=$reports/eco_route.txt
rm -f "$BUILD/closed.odb"
printf '%-8s %10s %10s %10s %6s %6s %7s\n' stage setup_ss hold_ff shift_ff slew cap markers > "$table"
judge route
if met; then
    cp "$BUILD/route.odb" "$BUILD/closed.odb"
    echo "eco close: met after the ECO's own routing"
    exit 0
fi

# otherwise the flow's closure rounds, from the ECO's routed database
exec $block/close.sh
