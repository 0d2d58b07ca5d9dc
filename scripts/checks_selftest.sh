#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
for name in SELFTEST_DIR SELFTEST_NETLIST SELFTEST_CHAINS SELFTEST_DEF CELL_MODELS RTL_FILES CHECKS_SUBMAKE; do
    if [ -z "${!name:-}" ]; then
        echo "checks self-test: FAIL, $name is not set"
        exit 1
    fi
done
dir=$SELFTEST_DIR
case $dir in
    */build/*) rm -rf "$dir" ;;
    *) echo "checks self-test: FAIL, SELFTEST_DIR $dir lies outside build/"; exit 1 ;;
esac
mkdir -p "$dir"
read -r -a submake <<< "$CHECKS_SUBMAKE"
cases=0
missed=()

# run_check NAME MAKE_ARGUMENTS...
# The layout files are marked old and the layout work folder points into the
# self-test folder, so that no layout stage starts from here.
run_check() {
    name=$1
    shift
    log=$dir/$name.log
    cases=$((cases + 1))
    "${submake[@]}" -s -o "$SELFTEST_NETLIST" -o "$SELFTEST_DEF" -o "$SELFTEST_CHAINS" \
        FLOW_WORK="$dir/work" CHECKS_FIGURES="$dir/figures" "$@" >"$log" 2>&1
    status=$?
}

# expect_failure TEXT... : the last check failed, and its log holds every text
expect_failure() {
    local text
    if [ "$status" -eq 0 ]; then
        echo "MISSED  $name passed on a bad input, see $log"
        missed+=("$name")
        return
    fi
    for text in "$@"; do
        if ! grep -qF -- "$text" "$log"; then
            echo "MISSED  $name failed without '$text', last lines of $log:"
            tail -n 10 "$log" | sed 's/^/        /'
            missed+=("$name")
            return
        fi
    done
    echo "ok      $name failed as expected: $(grep -F -m1 -- "$1" "$log" | cut -c1-160)"
}

# expect_pass TEXT : a control on a good input, which must pass
expect_pass() {
    if [ "$status" -ne 0 ] || ! grep -qF -- "$1" "$log"; then
        echo "MISSED  $name should pass on a good input, last lines of $log:"
        tail -n 10 "$log" | sed 's/^/        /'
        missed+=("$name")
        return
    fi
    echo "ok      $name passed as expected: $(grep -F -m1 -- "$1" "$log" | cut -c1-160)"
}

# bad input could not be written
broken() {
    echo "MISSED  $1: $2"
    missed+=("$1")
    cases=$((cases + 1))
}

# threshold flavours
# The good case holds SLVT fill and taps, which must stay out of the share.
run_check vt_share_mixed vt-share VT_DEF=tests/cases/checks/vt_share_mixed.def CHECKS_DIR="$dir/vt_share_mixed"
expect_pass "vt share: PASS, SLVT is 20.00% of 10 standard logic cells"
run_check vt_share_slvt vt-share VT_DEF=tests/cases/checks/vt_share_slvt.def CHECKS_DIR="$dir/vt_share_slvt"
expect_failure "vt share: FAIL, SLVT is 30.00% of 10 standard logic cells, above the limit of 28%"

# clock report
run_check clock_report_loose clock-report CHECKS_DIR="$dir/clock_report_loose" CLOCK_ODB="$SELFTEST_ODB" CLOCK_SPEF="$SELFTEST_SPEF" \
    CLOCK_INSERTION_LIMIT_PS=10000 CLOCK_SKEW_LIMIT_PS=10000 CLOCK_EDGE_OFFSET_LIMIT_PS=10000 HCLK_SKEW_LIMIT_PS=10000
expect_pass "clock report: PASS"
run_check clock_report_tight clock-report CHECKS_DIR="$dir/clock_report_tight" CLOCK_ODB="$SELFTEST_ODB" CLOCK_SPEF="$SELFTEST_SPEF" \
    CLOCK_INSERTION_LIMIT_PS=0 CLOCK_SKEW_LIMIT_PS=0 CLOCK_EDGE_OFFSET_LIMIT_PS=0 HCLK_SKEW_LIMIT_PS=0
expect_failure "clock report: FAIL (" "clk insertion delay" "clk skew" "west and east port registers" "hclk skew"
run_check clock_report_no_spef clock-report CHECKS_DIR="$dir/clock_report_no_spef" CLOCK_ODB="$SELFTEST_ODB" CLOCK_SPEF="$dir/missing.spef"
expect_failure "clock report: FAIL (missing input: CLOCK_SPEF_SLOW"

# scan shift
# One flip-flop is dropped from chain 3, the last flip-flop of chain 1 is
# moved to the end of chain 2, and two neighbours in chain 5 change places.
# Positions are numbered again, so that the files are well formed.
mkdir -p "$dir/scan"
renumber='
    $1 == "chain" { print; next }
    { row[$1, count[$1]++] = $0; if ($1 + 0 > last) last = $1 + 0 }
    END {
        for (chain = 0; chain <= last; chain++) {
            position = 0
            for (i = 0; i < count[chain]; i++) {
                split(row[chain, i], field, "\t")
                print field[1] "\t" field[2] "\t" position++ "\t" field[4] "\t" field[5]
            }
        }
    }'
awk -F'\t' -v OFS='\t' '!($1 == 3 && $3 == 100)' "$SELFTEST_CHAINS" | awk -F'\t' "$renumber" > "$dir/scan/removed.tsv"
length1=$(awk -F'\t' '$1 == 1' "$SELFTEST_CHAINS" | wc -l)
moved=$(awk -F'\t' -v position=$((length1 - 2)) '$1 == 1 && $3 == position' "$SELFTEST_CHAINS")
if [ "$(wc -l < "$dir/scan/removed.tsv")" -ne "$(($(wc -l < "$SELFTEST_CHAINS") - 1))" ] || [ -z "$moved" ]; then
    broken scan_shift "the chain file $SELFTEST_CHAINS has no flip-flop at chain 3 position 100 or at the end of chain 1"
else
    awk -F'\t' -v OFS='\t' -v moved="$moved" '
        $0 == moved { next }
        $1 == 2 && $4 ~ /^scan_out/ { split(moved, field, "\t"); print 2, field[2], 0, field[4], field[5] }
        { print }' "$SELFTEST_CHAINS" | awk -F'\t' "$renumber" > "$dir/scan/moved.tsv"

    run_check scan_shift_removed scan-shift CHECK_NETLIST="$SELFTEST_NETLIST" CHECK_CHAINS="$dir/scan/removed.tsv" \
        CHECKS_DIR="$dir/scan_shift_removed" CELL_MODELS="$CELL_MODELS"
    expect_failure "chain 3 position 100" "shifts from"
    run_check scan_shift_moved scan-shift CHECK_NETLIST="$SELFTEST_NETLIST" CHECK_CHAINS="$dir/scan/moved.tsv" \
        CHECKS_DIR="$dir/scan_shift_moved" CELL_MODELS="$CELL_MODELS"
    expect_failure "is driven from"

    awk -F'\t' -v OFS='\t' '
        $1 == 5 && $3 == 10 { held = $4; next_row = 1; first = $0; next }
        $1 == 5 && $3 == 11 && next_row { split(first, field, "\t"); print $1, $2, 10, $4, field[5]; print field[1], field[2], 11, held, $5; next_row = 0; next }
        { print }' "$SELFTEST_CHAINS" > "$dir/scan/swapped.tsv"
    run_check scan_shift_swapped scan-shift CHECK_NETLIST="$SELFTEST_NETLIST" CHECK_CHAINS="$dir/scan/swapped.tsv" \
        CHECKS_DIR="$dir/scan_shift_swapped" CELL_MODELS="$CELL_MODELS"
    expect_failure "chain 5 position 10" "shifts from"

    # The links are all in place but chain 7 is recorded with the wrong
    # polarity, so only the simulation can tell.
    awk -F'\t' -v OFS='\t' '$1 == 7 && $4 ~ /^scan_out/ { $5 = 1 - $5 } { print }' "$SELFTEST_CHAINS" > "$dir/scan/polarity.tsv"
    run_check scan_shift_polarity scan-shift CHECK_NETLIST="$SELFTEST_NETLIST" CHECK_CHAINS="$dir/scan/polarity.tsv" \
        CHECKS_DIR="$dir/scan_shift_polarity" CELL_MODELS="$CELL_MODELS"
    expect_failure "scan shift: FAIL" "mismatches"
fi

# floorplan
# The first factor bank is lowered by 10.8 um, off the north edge, and the
# first vector or forward bank is turned by 180 degrees.
mkdir -p "$dir/floorplan"
awk '
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && $3 == "fakeram7_128x64" && !lowered && $6 == "(" {
        $8 = $8 - 10800; lowered = $2
    }
    inside && $1 == "-" && $3 == "fakeram7_256x32" && !turned && $10 ~ /^F?N$/ {
        $10 = "S"; turned = $2
    }
    { print }
    END { print lowered > "/dev/stderr"; print turned > "/dev/stderr" }' "$SELFTEST_DEF" > "$dir/floorplan/macros.def" 2> "$dir/floorplan/macros.txt"
lowered=$(sed -n 1p "$dir/floorplan/macros.txt")
turned=$(sed -n 2p "$dir/floorplan/macros.txt")
if [ -z "$lowered" ] || [ -z "$turned" ]; then
    broken check_floorplan "no factor bank or vector bank found in the COMPONENTS of $SELFTEST_DEF"
else
    run_check check_floorplan check-floorplan CHECK_DEF="$dir/floorplan/macros.def"
    expect_failure "FAIL  orientation: $turned R180" "FAIL  edge: $lowered top at" "check_floorplan: "
fi

# reset with unknown outputs
# The input unit's configured flag loses its reset, so gram_ready is unknown
# from the end of the reset until the first configuration arrives.
mkdir -p "$dir/reset_x"
sed "/^      configured <= 1'b0;$/d" rtl/input_unit.sv > "$dir/reset_x/input_unit.sv"
rtl_files=" $RTL_FILES "
if cmp -s rtl/input_unit.sv "$dir/reset_x/input_unit.sv" || [ "${rtl_files/" rtl/input_unit.sv "/ }" = "$rtl_files" ]; then
    broken reset_x "the reset of configured in rtl/input_unit.sv, or that file in RTL_FILES, was not found"
else
    rtl_files=${rtl_files/" rtl/input_unit.sv "/" $dir/reset_x/input_unit.sv "}
    run_check reset_x reset-x RTL_FILES="$rtl_files" CHECKS_DIR="$dir/reset_x_run"
    expect_failure "reset x check: FAIL" "reset x check: gram_ready unknown in"
fi

if [ ${#missed[@]} -gt 0 ]; then
    echo "checks self-test: FAIL, ${#missed[@]} of $cases cases missed: ${missed[*]}"
    exit 1
fi
echo "checks self-test: PASS, $cases cases, every bad input failed with its message"
