#!/usr/bin/env bash
# runs every landing check in order and keeps going after a failure
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ok    $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# sources
step model-test make model-test
step bench make bench
step unit-tests make unit-tests
step reset-x make reset-x
step reset-pulses make reset-pulses

# implementation through placement
step synthesis make synth
step signoff-mutants make signoff-mutants
step placement make place
step signoff-sources make signoff-ci
step check-floorplan make check-floorplan
step equivalence make equivalence
step scan-shift make scan-shift
step pass-through-proof make pass-through-proof
step signoff-early make early

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
