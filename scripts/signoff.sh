#!/usr/bin/env bash
# rebuilds the block from its sources to GDS and runs the sign-off command and the project's own checks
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

final_netlist=build/flow/results/asap7/ruhr_det/eco/6_final.v

# implementation
step synthesis make synth
step placement make place
step check-floorplan make check-floorplan
step clock-tree make cts
step global-route make global-route
step detailed-route make route
step hold-eco make eco
step finish make final

# start of the frozen check
step release-start make release-start

# sign-off command, every check
step signoff make signoff-run

# own checks on the finished layout
step reset-x make reset-x
step reset-x-netlist make reset-x-netlist CHECK_NETLIST=$final_netlist
step scan-shift make scan-shift CHECK_NETLIST=$final_netlist
step pass-through-proof make pass-through-proof CHECK_NETLIST=$final_netlist
step vt-share make vt-share
step clock-report make clock-report
step read-path-report make read-path-report
step bus-plan make bus-plan BUS_PLAN_RUN="${RUN_NAME:-signoff}"
step views make views
step checks-selftest make checks-selftest

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
