#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${1:?usage: checks/views_selftest.sh VIEWS_DIR FINAL_DIR}
final=${2:?usage: checks/views_selftest.sh VIEWS_DIR FINAL_DIR}
work=${VIEWS_SELFTEST_DIR:-build/checks/views_selftest}
python=${PYTHON_EXE:-python3}
mkdir -p "$work/logs"

for input in "$views/ascidian.lef" "$views/ascidian_SS.lib" "$views/ascidian_SS_early.lib" "$views/ascidian_FF.lib" \
        "$views/ascidian_SS.spef" "$views/ascidian_SS_model.sdc" "$final/ascidian.def" "$final/ascidian.odb"; do
    if [ ! -f "$input" ]; then
        echo "views-selftest: FAIL $input is missing (not built yet)"
        exit 1
    fi
done

# FAULTY INPUTS
# Each is derived from the good view, with one fault.
for fault in lef_m8 lef_east lef_keepout lef_implant; do
    python3 checks/views_faults.py $fault "$views/ascidian.lef" "$work/$fault.lef" || exit 1
done
python3 checks/views_faults.py lib_setup "$views/ascidian_SS.lib" "$work/setup_short.lib" || exit 1
python3 checks/views_faults.py lib_late_as_early "$views/ascidian_SS.lib" "$work/late_as_early.lib" || exit 1
head -c 30000 "$views/ascidian.lef" > "$work/truncated.lef"
head -c 60000 "$views/ascidian_SS.lib" > "$work/truncated.lib"

# CASES
# Each case gives the check, the verdict it must reach and a phrase of its summary.
passed=0
failed=0
expect() {
    local check=$1 verdict=$2 phrase=$3
    shift 3
    local log=$work/logs/case_$((passed + failed)).log
    "$@" > "$log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E "^check-[a-zA-Z-]+: (PASS|FAIL)" "$log" | tail -1)
    local seen=PASS
    [ $status -ne 0 ] && seen=FAIL
    if [ "$seen" = "$verdict" ] && [[ $summary == "check-$check: $verdict"* ]] && grep -qF -- "$phrase" <<< "$summary"; then
        passed=$((passed + 1))
        echo "views-selftest: ok    $check $verdict as expected: ${summary#check-$check: }" | cut -c1-200
    else
        failed=$((failed + 1))
        echo "views-selftest: WRONG $check gave $seen (status $status), expected $verdict with '$phrase': ${summary:-no summary}, see $log"
    fi
}

lef_check=("$python" checks/views_lef.py)
expect views-lef PASS "keep-out free" "${lef_check[@]}" "$views/ascidian.lef" "$final/ascidian.def"
expect views-lef FAIL "layers above M7: M8" "${lef_check[@]}" "$work/lef_m8.lef" "$final/ascidian.def"
expect views-lef FAIL "det_valid east M4" "${lef_check[@]}" "$work/lef_east.lef" "$final/ascidian.def"
expect views-lef FAIL "keep-out: M6 obstruction" "${lef_check[@]}" "$work/lef_keepout.lef" "$final/ascidian.def"
expect views-lef FAIL "outside M1 to M7: LVTN" "${lef_check[@]}" "$work/lef_implant.lef" "$final/ascidian.def"
expect views-lef FAIL "cannot read" "${lef_check[@]}" "$work/truncated.lef" "$final/ascidian.def"
expect views-lef FAIL "missing" "${lef_check[@]}" "$work/none.lef" "$final/ascidian.def"

timing_check=(python3 checks/views_timing.py SS)
timing_rest=("$final/ascidian.odb" "$views/ascidian_SS.spef" "$views/ascidian_SS_model.sdc")
expect views-timing-SS PASS "within 5 ps" "${timing_check[@]}" "$views/ascidian_SS.lib" "$views/ascidian_SS_early.lib" \
    "${timing_rest[@]}" --work "$work/good"
expect views-timing-SS FAIL "det_data[0] setup at the budget differs by +20.0 ps" "${timing_check[@]}" "$work/setup_short.lib" \
    "$views/ascidian_SS_early.lib" "${timing_rest[@]}" --work "$work/setup_short"
expect views-timing-SS FAIL "hold at the budget differs" "${timing_check[@]}" "$views/ascidian_SS.lib" "$work/late_as_early.lib" \
    "${timing_rest[@]}" --work "$work/late_as_early"
expect views-timing-SS FAIL "not ascidian_SS" "${timing_check[@]}" "$views/ascidian_FF.lib" "$views/ascidian_SS_early.lib" \
    "${timing_rest[@]}" --work "$work/wrong_corner"
expect views-timing-SS FAIL "cannot read" "${timing_check[@]}" "$work/truncated.lib" "$views/ascidian_SS_early.lib" \
    "${timing_rest[@]}" --work "$work/truncated"
expect views-timing-SS FAIL "missing" "${timing_check[@]}" "$work/none.lib" "$views/ascidian_SS_early.lib" \
    "${timing_rest[@]}" --work "$work/none"

echo "views-selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
