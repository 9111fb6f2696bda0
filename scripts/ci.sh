#!/bin/bash
# Landing checks, run by make ci from the project's root.
set -u

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 4 "$out/$name.log"
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 30 "$out/$name.log"
        echo "FAIL $name"
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL; FAIL and ERROR stop it with a non-zero exit.
verdict() {
    signoff run "$@"
}

# FUNCTION
step slice_function verdict signoff/cae_slice.toml --only lock,design,bench --out "$out/signoff_slice_function"
step top_function verdict signoff/cae_top.toml --only lock,design,bench,mutants --out "$out/signoff_top_function"

# FLOW OF THE SLICE THROUGH PLACEMENT
step slice_place make --no-print-directory place-slice
step slice_equivalence make --no-print-directory equivalence-slice
step floorplan_check make --no-print-directory floorplan-check

# EARLY SIGN-OFF
step slice_early verdict signoff/cae_slice.toml --early build/cae_slice/place/3_place.def --out "$out/signoff_slice_early"
step top_synthesis make --no-print-directory synth-top
step top_early verdict signoff/cae_top.toml --early build/cae_top/synth/cae_top.v --out "$out/signoff_top_early"

echo
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
