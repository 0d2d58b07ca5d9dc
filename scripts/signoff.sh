#!/usr/bin/env bash
# rebuilds the base from its sources to GDS, applies the REVISION ECO, and runs the sign-off command and the
# project's own checks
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

base_netlist=build/flow/results/asap7/ruhr_det/eco/6_final.v
eco_results=build/flow/results/asap7/ruhr_det/revision
eco_netlist=$eco_results/6_final.v
case " ${SIGNOFF_ARGS:-} " in
    *" --release "*) release=1 ;;
    *) release=0 ;;
esac

# base: release 1.1 with spare cells
step synthesis make synth
step placement make place
step check-floorplan make check-floorplan
step clock-tree make cts
step global-route make global-route
step detailed-route make route
step hold-eco make eco
step finish make final
step release-start make release-start

# The release bars take no single check, so a release run judges the base by its frozen check alone.
if [ "$release" -eq 1 ]; then
    step base-frozen make frozen-run
else
    step base-signoff make signoff-run SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"
fi

# the REVISION ECO on the finished base, from the patched copy
step eco-unit-tests make eco-unit-tests
step eco-synthesis make eco-synth
step eco-equivalence-synth make eco-equivalence-synth
step eco-layout make eco-final
step eco-equivalence make eco-equivalence
step eco-signoff make eco-signoff-run SIGNOFF_ARGS="${SIGNOFF_ARGS:-}"

# own checks on the ECO's layout, the reset check on the patched RTL
eco_layout=(-o "$eco_results/6_final.odb" -o "$eco_results/6_final.gds" -o "$eco_netlist"
    VT_DEF=build/flow/ruhr_det/revision/final.def CLOCK_ODB=$eco_results/6_final.odb CLOCK_SPEF=$eco_results/6_final.spef
    BUS_PLAN_ODB=$eco_results/6_final.odb BUS_PLAN_SIGNOFF=build/signoff/eco
    READ_PATH_PARASITICS=build/signoff/eco/parasitics READ_PATH_NETLIST=$eco_netlist VIEWS_RESULTS=$eco_results)
step reset-x make -C build/eco/src reset-x BUILD="$PWD/build/eco/work"
step reset-x-netlist make -C build/eco/src -o "$PWD/$eco_netlist" reset-x-netlist BUILD="$PWD/build/eco/work" \
    CHECK_NETLIST="$PWD/$eco_netlist"
step scan-shift make "${eco_layout[@]}" scan-shift CHECK_NETLIST=$eco_netlist
step pass-through-proof make "${eco_layout[@]}" pass-through-proof CHECK_NETLIST=$eco_netlist
step vt-share make "${eco_layout[@]}" vt-share
step clock-report make "${eco_layout[@]}" clock-report
step read-path-report make "${eco_layout[@]}" read-path-report
step port-sram-paths make "${eco_layout[@]}" port-sram-paths
step bus-plan make "${eco_layout[@]}" bus-plan BUS_PLAN_RUN="${RUN_NAME:-signoff}"
step views make "${eco_layout[@]}" views
step checks-selftest make checks-selftest

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
