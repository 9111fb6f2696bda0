#!/bin/bash
# Full rebuild of both levels to GDS, then the sign-off command and the project's own checks on each.
# RELEASE=1 applies the sign-off command's release bars at both levels (nothing may be open). RECORD=1 has both
# sign-off runs renew their rows of runs/signoff.csv, after a change that moves the figures. GRADE selects the
# speed grade and WINDOW_DEPTH a window derivative (16 or 64), as in the Makefile (both empty for release 1.0); make
# passes them on to every step.
set -u

grade=${GRADE:-}
depth=${WINDOW_DEPTH:-}
suffix=${grade:+_$grade}${depth:+_window$depth}
out=build/signoff_runs$suffix
mkdir -p "$out"
threads=${THREADS:-8}
flags=()
if [ "${RELEASE:-0}" = 1 ]; then
    flags=(--release)
fi
if [ "${RECORD:-0}" = 1 ]; then
    flags+=(--record)
fi
# Two jobs run side by side from the slice's sign-off on: each takes half of the threads.
half=$(( threads > 1 ? threads / 2 : 1 ))

run() {
    local name=$1
    shift
    echo "=== $name ($(date -u +%H:%M:%S))"
    if "$@" > "$out/$name.log" 2>&1; then
        tail -n 3 "$out/$name.log"
        echo pass > "$out/$name.status"
    else
        tail -n 20 "$out/$name.log"
        echo fail > "$out/$name.status"
    fi
}

# A derivative's placed and routed slices are also proved equal to the RTL at its depth.
checks=(floorplan-check xcheck scan-check cell-mix flat-timing clock-report idle-power bench-probes)
if [ -n "$depth" ]; then
    checks+=(equivalence-slice equivalence-slice-routed)
fi

own_checks() {
    for check in "${checks[@]}"; do
        run "$check" make --no-print-directory "$check"
    done
}

rm -f "$out"/*.status

# LAYOUT, AND THE SLICE'S SIGN-OFF BESIDE THE TOP'S LAYOUT
# The slice's routed views decide how the top is synthesized and placed, and make chooses between the placed
# and the routed abstract when it reads the Makefile, so the top is built by a second make call. The top's
# sign-off reads the slice's whole run (check levels), so it starts once that has ended.
run slice_layout make --no-print-directory views-slice gds-slice THREADS="$threads"
run slice_signoff signoff run "signoff/cae_slice$suffix.toml" "${flags[@]}" -j "$half" --out "build/signoff/cae_slice$suffix" &
slice_job=$!
run top_layout make --no-print-directory gds-top views-top sdc-final THREADS="$half"
wait "$slice_job"

# THE TOP'S SIGN-OFF BESIDE THE OWN CHECKS
# The own checks read the flow's results and never remake them.
run top_signoff signoff run "signoff/cae_top$suffix.toml" "${flags[@]}" -j "$half" --out "build/signoff/cae_top$suffix" &
top_job=$!
own_checks
wait "$top_job"

echo
failed=$(grep -l fail "$out"/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
steps=$(ls "$out"/*.status 2>/dev/null | wc -l)
expected=$(( 4 + ${#checks[@]} ))
if [ "$steps" -ne "$expected" ]; then
    echo "signoff: $steps of $expected steps left a status"
    exit 1
fi
if [ -n "$failed" ]; then
    echo "signoff: failed: $failed"
    exit 1
fi
echo "signoff: every step passed"
