#!/usr/bin/env bash
# rebuilds the layout of release 1.2 from its commit, and runs the sign-off command and the project's own checks
# on it with the sources of this tree
# SIGNOFF_ARGS adds options to the sign-off run, such as --record, and RUN_NAME names the run in the bus plan.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/release/$name.log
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

# layout: the base with spare cells and the REVISION ECO, by the release's own make
step release-layout make release-layout
step release-start make release-start
step base-frozen make frozen-run

# this tree's RTL: synthesis, and its proofs against the synthesized and the routed netlist
step synthesis make synth
step equivalence-synth make equivalence-synth
step equivalence make release-equivalence
step signoff make release-signoff-run SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"

# own checks on the ECO's layout, and the RTL's reset checks
step reset-x make reset-x
step reset-pulses make reset-pulses
step reset-x-netlist make release-checks CHECK_TARGET=reset-x-netlist
step scan-shift make release-checks CHECK_TARGET=scan-shift
step pass-through-proof make release-checks CHECK_TARGET=pass-through-proof
step vt-share make release-checks CHECK_TARGET=vt-share
step clock-report make release-checks CHECK_TARGET=clock-report
step read-path-report make release-checks CHECK_TARGET=read-path-report
step port-sram-paths make release-checks CHECK_TARGET=port-sram-paths
step bus-plan make release-checks CHECK_TARGET=bus-plan BUS_PLAN_RUN="${RUN_NAME:-signoff}"
step views make release-checks CHECK_TARGET=views
step checks-selftest make release-checks CHECK_TARGET=checks-selftest

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
