#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_WORK:-$root/build/model}
threads=2
limit=${MODEL_TIME_LIMIT:-300}
set_bytes=1073741824  # seen-state set, allocated once
failures=0
selected=" $* "
ran=" "

command -v rumur >/dev/null || { echo "run.sh: rumur not found (apt-get install rumur)" >&2; exit 2; }
command -v cc >/dev/null || { echo "run.sh: no C compiler" >&2; exit 2; }
mkdir -p "$work" || exit 2

# Build one configuration of a model and check it against the expected result:
# "pass", or the message the verifier must report.
check() {
    name=$1 model=$2 expect=$3 flags=$4
    shift 4
    [ "$selected" = "  " ] || case $selected in *" $name "*) ;; *) return ;; esac
    ran="$ran$name "
    src=$work/$name.m
    cp "$root/model/$model" "$src" || { failures=$((failures + 1)); return; }

    # Override constants named on the command line. A name the model lacks is a
    # mistake in this script, so it fails the run.
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $key *: " "$src"; then
            echo "$name: FAIL, constant $key not in $model"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^\(  $key *: \).*;/\1$value;/" "$src"
    done

    if ! rumur --threads $threads --pack-state off --set-capacity $set_bytes $flags --output "$work/$name.c" "$src" >"$work/$name.gen" 2>&1 \
        || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread 2>>"$work/$name.gen"; then
        echo "$name: FAIL, build (see $work/$name.gen)"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)
    [ -n "$states" ] || states="no state count"

    if [ $rc -eq 124 ]; then
        result="FAIL, no answer within $limit s"
    elif [ "$expect" = pass ]; then
        if [ $rc -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            result=ok
        else
            result="FAIL, expected a pass: $(grep -v '^$' "$work/$name.log" | grep -m1 -A1 -E 'error trace|violated' | tail -1 | tr -s '\t' ' ')"
        fi
    else
        if [ $rc -ne 0 ] && grep -qF "$expect" "$work/$name.log"; then
            result="ok, reports: $expect"
        else
            result="FAIL, expected \"$expect\", exit $rc"
        fi
    fi
    case $result in FAIL*) failures=$((failures + 1)) ;; esac
    echo "$name: $result ($states, ${seconds} s)"
}

# MESSAGE MODEL
check messages_spec messages.m pass ""
check messages_r1_after_merge messages.m "deadlock" "" \
    CHECK_AFTER_MERGE=true ORDERED_RETURN=true DEPTH_RULE=false
check messages_ordered_only messages.m "deadlock" "" \
    ORDERED_RETURN=true DEPTH_RULE=false

# CYCLE MODEL
# Every state has a clock edge, so a run that ends idle would count as a
# deadlock. Progress is checked by the liveness property instead.
cycle="--deadlock-detection off"
wait_failed='invariant "timer operation waits at most the bound" failed'
# The scan register took the coalescing and case-3 runs past the time limit, so
# they offer an armed queue to the slot directly, as before the register.
check pipeline_spec pipeline.m pass "$cycle"
check pipeline_coalesce pipeline.m pass "$cycle" \
    ACTIVE_0=false COALESCE_1=true WINDOW_DEPTH=3 SCAN_REGISTER=false
check pipeline_timer pipeline.m pass "$cycle" \
    ACTIVE_0=false COALESCE_1=true
check pipeline_timer_bound_low pipeline.m "$wait_failed" "$cycle" \
    ACTIVE_0=false COALESCE_1=true WAIT_BOUND=AGED_AFTER
check pipeline_r2_no_forward2 pipeline.m "forwarded state differs from the serial state" "$cycle" \
    FORWARD_DISTANCE_2=false
check pipeline_tail_not_cleared pipeline.m "write crosses a line" "$cycle" \
    RELOAD_CLEARS_TAIL=false
case3="SCENARIO_E=true COALESCE_1=true WINDOW_DEPTH=8 RING_SIZE=8 THRESHOLD=4 INPUT_SPAN=5 ID_RANGE=16 HALF_RANGE=8 SCAN_REGISTER=false"
check pipeline_case3 pipeline.m pass "$cycle" $case3
check pipeline_case3_one_shot pipeline.m 'liveness property "every completion posted and interrupted" violated' "$cycle" \
    $case3 FORCE_HOLDS=false

# CYCLE MODEL AT A DEPTH OF 16
# The two-bank writer with one coalescing-off queue (0) and one coalescing queue
# (1), window 4 and bypass 5 by default. The latency runs hold post_ready high
# and compare the worst wait with that of release 1.0's four-bank writer.
latency="READY_ALWAYS=true LATENCY=1 SPAN_0=4 PROGRESS=false"
late_failed="coalescing-off completion later than the latency bound"
left_out="closing completion left out of its write"
check pipeline16_spec pipeline16.m pass "$cycle"
check pipeline16_ring pipeline16.m pass "$cycle" \
    RING_SIZE=6 PROGRESS=false
check pipeline16_latency pipeline16.m pass "$cycle" \
    $latency LATENCY_BOUND=12
check pipeline16_latency_low pipeline16.m "$late_failed" "$cycle" \
    $latency LATENCY_BOUND=11
check pipeline16_latency_banks4 pipeline16.m pass "$cycle" \
    $latency LATENCY_BOUND=11 TWO_BANKS=false
check pipeline16_latency_banks4_low pipeline16.m "$late_failed" "$cycle" \
    $latency LATENCY_BOUND=10 TWO_BANKS=false
check pipeline16_bypass_limit pipeline16.m "$left_out" "$cycle" \
    $latency BYPASS_DEPTH=4
check pipeline16_no_bypass pipeline16.m "$left_out" "$cycle" \
    $latency BYPASS=false
check pipeline16_slips pipeline16.m 'invariant "second read slips at most once" failed' "$cycle" \
    SLIP_ONCE=false
check pipeline16_no_queue_mask pipeline16.m 'invariant "two long writes never in flight together" failed' "$cycle" \
    KEPT_CREDIT=false QUEUE_MASK=false PROGRESS=false
# Queue 1 may return identifiers up to 6 past its head, beyond the integration rule.
check pipeline16_far_edge pipeline16.m pass "$cycle" \
    SPAN_0=2 SPAN_1=7 PROGRESS=false
check pipeline16_head_at_first_read pipeline16.m "window slot already holds a completion" "$cycle" \
    SPAN_0=2 SPAN_1=7 PROGRESS=false HEAD_AT_LAST_READ=false
check pipeline16_timer pipeline16.m pass "$cycle" \
    TIMER=1 LANES=1 SPAN_0=2 PROGRESS=false
check pipeline16_timer_bound_low pipeline16.m "$wait_failed" "$cycle" \
    TIMER=1 LANES=1 SPAN_0=2 PROGRESS=false "WAIT_BOUND=AGED_AFTER + 1"

# TIMER WAIT
# The writer's credit and the slot arbiter with free inputs, at the RTL's threshold.
check timer_wait timer_wait.m pass "$cycle"
check timer_wait_ready_high timer_wait.m pass "$cycle" \
    READY_ALWAYS=true
check timer_wait_credit_three timer_wait.m "$wait_failed" "$cycle" \
    CREDIT_LIMIT=3
check timer_wait_bound_low timer_wait.m "$wait_failed" "$cycle" \
    "WAIT_BOUND=AGED_AFTER + 1"
check timer_wait16 timer_wait.m pass "$cycle" \
    LONG_WRITES=true
check timer_wait16_bound_low timer_wait.m "$wait_failed" "$cycle" \
    LONG_WRITES=true "WAIT_BOUND=AGED_AFTER + 1"

# A run named on the command line that the script does not know fails.
for name in $selected; do
    case $ran in
        *" $name "*) ;;
        *) echo "$name: FAIL, no such run"; failures=$((failures + 1)) ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "model: $failures result(s) differ from the expectation"
    exit 1
fi
echo "model: all results as expected"
