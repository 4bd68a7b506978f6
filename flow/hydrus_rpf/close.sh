#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

block=flow/hydrus_rpf
logs=$BUILD/logs
reports=$BUILD/reports
table=$reports/close_rounds.txt

session() {
    local log=$1
    shift
    local script=${@: -1}
    local vars=("${@:1:$#-1}")
    if ! env "${vars[@]}" $PIN openroad -no_init -no_splash -threads "$THREADS" -exit "$script" > "$logs/$log.log" 2>&1; then
        tail -20 "$logs/$log.log"
        echo "close: session $log failed"
        exit 1
    fi
}

figure() {
    awk -v key="$2" '$1 == key { print $2 }' "$1"
}

# the three judging sessions run side by side; each reads its own corner alone
judge() {
    local stage=$1 pids=() spec
    for spec in "func ss" "func ff" "shift ff"; do
        set -- $spec
        session "judge_${stage}_$1_$2" JUDGE_STAGE="$stage" JUDGE_MODE="$1" JUDGE_CORNER="$2" SDC="$SDC" SHIFT_SDC="$SHIFT_SDC" \
            $block/close_judge.tcl &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "close: judging $stage failed"; exit 1; }
    done
    judged "$stage"
}

# the figures of a judged stage, from its reports
judged() {
    local stage=$1
    setup=$(figure "$reports/${stage}_judge_func_ss.txt" func_setup_ps)
    hold=$(figure "$reports/${stage}_judge_func_ff.txt" func_hold_ps)
    shift_hold=$(figure "$reports/${stage}_judge_shift_ff.txt" shift_hold_ps)
    slew=$(figure "$reports/${stage}_judge_func_ss.txt" max_slew_pins)
    cap=$(figure "$reports/${stage}_judge_func_ss.txt" max_capacitance_pins)
    for value in "$setup" "$hold" "$shift_hold" "$slew" "$cap"; do
        [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "close: judging $stage gave no figure"; exit 1; }
    done
    printf '%-8s %10s %10s %10s %6s %6s\n' "$stage" "$setup" "$hold" "$shift_hold" "$slew" "$cap" | tee -a "$table"
}

# the worst of setup and both holds, and the pins over a limit
deficit() {
    awk -v a="$setup" -v b="$hold" -v c="$shift_hold" 'BEGIN { m = a; if (b < m) m = b; if (c < m) m = c; printf "%.1f", m < 0 ? -m : 0 }'
}

extract() {
    session "extract_$1" EXTRACT_STAGE="$1" $block/extract.tcl
}

# a stage that ended, judged, in an earlier run of this script is kept when the close stage's inputs (its stamp, the
# number of rounds aside) and the content of the database that it started from are as they were then, so that a run
# cut off or ended after some rounds, or run again with more rounds, goes on from the last kept stage
stamps=$BUILD/stamps
stage_key() {
    { grep -v '^-vrounds=' "$stamps/close"; sha256sum < "$BUILD/$1.odb"; } | sha256sum | cut -d' ' -f1
}
kept() {
    local stage=$1 source=$2 file
    [ -f "$stamps/close_$stage" ] && [ "$(cat "$stamps/close_$stage")" = "$(stage_key "$source")" ] || return 1
    for file in "$BUILD/$stage.odb" "$BUILD/$stage.spef" "$reports/${stage}_judge_func_ss.txt" \
        "$reports/${stage}_judge_func_ff.txt" "$reports/${stage}_judge_shift_ff.txt"; do
        [ -f "$file" ] || return 1
    done
    [ "$stage" = route ] || [ -f "$reports/${stage}_violations.txt" ] && [ -f "$reports/${stage}_drc.rpt" ]
}
keep() {
    stage_key "$2" > "$stamps/close_$1"
}

round_ok() {
    [ "$(deficit)" = "0.0" ] && [ "$slew" -eq 0 ] && [ "$cap" -eq 0 ] && [ "$markers" -eq 0 ]
}

# one round: the repair sessions, the routing of the changed nets, extraction and judging
run_round() {
    local common=(ECO_SOURCE="$source" ECO_NAME="$name" ECO_WIRES=incremental SDC="$SDC") attempt status
    session "$name" "${common[@]}" $block/close_repair.tcl
    session "${name}_shift" "${common[@]}" SHIFT_SDC="$SHIFT_SDC" $block/close_shift.tcl
    session "${name}_fast" "${common[@]}" $block/close_fast.tcl
    session "${name}_slew" "${common[@]}" ECO_SLEW_MARGIN="$CLOSE_SLEW_MARGIN" $block/close_slew.tcl

    # a pin without an access point ends the routing session with code 3, and it starts again (close_route.tcl)
    rm -f "$reports/${name}_access_pins.txt"
    for attempt in $(seq 1 "$CLOSE_ROUTE_ATTEMPTS"); do
        env "${common[@]}" ECO_FAST_HOLD=1 ECO_END_ITER="$CLOSE_END_ITER" ECO_ATTEMPT=$attempt \
            ECO_ATTEMPTS="$CLOSE_ROUTE_ATTEMPTS" $PIN \
            openroad -no_init -no_splash -threads "$THREADS" -exit $block/close_route.tcl > "$logs/${name}_route.log" 2>&1
        status=$?
        [ $status -eq 3 ] || break
        cp "$logs/${name}_route.log" "$logs/${name}_route_attempt$attempt.log"
    done
    [ $status -eq 0 ] || { tail -20 "$logs/${name}_route.log"; echo "close: routing of $name failed"; exit 1; }
    cat "$reports/${name}_violations.txt"
    markers=$(figure "$reports/${name}_violations.txt" violations)
    [[ $markers =~ ^[0-9]+$ ]] || { echo "close: routing of $name gave no marker count"; exit 1; }

    extract "$name"
    judge "$name"
}

rm -f "$table" "$BUILD/closed.odb"
printf '%-8s %10s %10s %10s %6s %6s\n' stage setup_ss hold_ff shift_ff slew cap > "$table"
if kept route route; then
    echo "close: route's judge kept"
    judged route
else
    rm -f "$stamps/close_route"
    extract route
    judge route
    keep route route
fi
previous_deficit=$(deficit)
previous_pins=$((slew + cap + $(figure "$reports/route_violations.txt" violations)))

source=route
for round in $(seq 1 "$CLOSE_ROUNDS"); do
    name=close$round
    if kept "$name" "$source"; then
        echo "close: round $round ($name) kept"
        markers=$(figure "$reports/${name}_violations.txt" violations)
        [[ $markers =~ ^[0-9]+$ ]] || { echo "close: kept round $name has no marker count"; exit 1; }
        judged "$name"
    else
        rm -f "$stamps/close_$name"
        run_round
        keep "$name" "$source"
    fi
    if round_ok; then
        cp "$BUILD/$name.odb" "$BUILD/closed.odb"
        echo "close: met after round $round ($name)"
        exit 0
    fi
    current_deficit=$(deficit)
    current_pins=$((slew + cap + markers))
    if awk -v a="$current_deficit" -v b="$previous_deficit" 'BEGIN { exit !(a >= b) }' && [ "$current_pins" -ge "$previous_pins" ]; then
        echo "close: round $round gained nothing (worst miss $current_deficit ps, $current_pins pins over a limit and router markers)"
        exit 1
    fi
    previous_deficit=$current_deficit
    previous_pins=$current_pins
    source=$name
done
echo "close: not met after $CLOSE_ROUNDS rounds"
exit 1
