#!/bin/bash
# Landing checks, run by make ci from the project's root.
set -u

out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.status"
    else
        echo fail > "$out/$name.status"
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL; FAIL and ERROR stop it with a non-zero exit.
verdict() {
    signoff run "$@"
}

# FUNCTION AND COVERAGE, ONE LANE A LEVEL
slice_lane() {
    step slice_function verdict signoff/cae_slice.toml --only lock,design,bench -j 4 --out "$out/signoff_slice_function"
    step slice_coverage verdict signoff/cae_slice.toml --only coverage -j 4 --out "$out/signoff_slice_coverage"
    step bench_probes make --no-print-directory bench-probes THREADS=4 BENCH_PROBE_DIR="$out/bench_probes"
    step window64_slice_function verdict signoff/cae_slice_window64.toml --only lock,design,bench -j 4 \
        --out "$out/signoff_window64_slice_function"
    step window16_slice_function verdict signoff/cae_slice_window16.toml --only lock,design,bench -j 4 \
        --out "$out/signoff_window16_slice_function"
}

top_lane() {
    step top_function verdict signoff/cae_top.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_top_function"
    step top_coverage verdict signoff/cae_top.toml --only coverage -j 4 --out "$out/signoff_top_coverage"
    step grade_function verdict signoff/cae_top_1100mhz.toml --only lock,design,bench -j 4 --out "$out/signoff_grade_function"
    step window64_top_function verdict signoff/cae_top_window64.toml --only lock,design,bench -j 4 \
        --out "$out/signoff_window64_top_function"
    step window16_top_function verdict signoff/cae_top_window16.toml --only lock,design,bench -j 4 \
        --out "$out/signoff_window16_top_function"
}

# FLOW OF THE SLICE THROUGH PLACEMENT, AND EARLY SIGN-OFF
flow_lane() {
    step slice_place make --no-print-directory place-slice THREADS=6
    step slice_equivalence make --no-print-directory equivalence-slice THREADS=6
    step floorplan_check make --no-print-directory floorplan-check THREADS=6
    step slice_early verdict signoff/cae_slice.toml --early build/cae_slice/place/3_place.def -j 6 --out "$out/signoff_slice_early"
    step top_synthesis make --no-print-directory synth-top THREADS=6
    step top_early verdict signoff/cae_top.toml --early build/cae_top/synth/cae_top.v -j 6 --out "$out/signoff_top_early"
}

slice_lane &
top_lane &
flow_lane
wait

# RESULTS
steps="slice_function slice_coverage bench_probes window64_slice_function window16_slice_function top_function
       top_coverage grade_function window64_top_function window16_top_function slice_place slice_equivalence
       floorplan_check slice_early top_synthesis top_early"
passed=0
failed=0
failures=""
for name in $steps; do
    echo "=== $name"
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
        tail -n 4 "$out/$name.log"
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 30 "$out/$name.log" 2>/dev/null
        echo "FAIL $name ($status)"
    fi
done

echo
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
