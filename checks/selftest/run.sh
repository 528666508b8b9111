#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
placed=${1:?usage: checks/selftest/run.sh PLACED_ODB SYNTH_NETLIST}
synth=${2:?usage: checks/selftest/run.sh PLACED_ODB SYNTH_NETLIST}
work=build/checks/selftest
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_BUILD=${PLATFORM_BUILD:-build/flow/platform}
python=${PYTHON_EXE:-python3}
openroad=(openroad -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit)
mkdir -p "$work/stamps" "$work/logs" "$work/sdc_loose" "$work/sdc_tight"

for input in "$placed" "$synth"; do
    if [ ! -f "$input" ]; then
        echo "selftest: FAIL $input is missing (not built yet)"
        exit 1
    fi
done

# DERIVED INPUTS
# Each is made again only when the content of its inputs or its command changes.
derive() {
    local name=$1 output=$2
    shift 2
    local inputs=()
    while [ "$1" != "--" ]; do inputs+=("$1"); shift; done
    shift
    local key
    key=$( (printf '%s\n' "$*"; sha256sum "${inputs[@]}") | sha256sum | cut -d' ' -f1)
    if [ -e "$output" ] && [ "$(cat "$work/stamps/$name" 2>/dev/null)" = "$key" ]; then
        return 0
    fi
    rm -f "$work/stamps/$name"
    if ! "$@" > "$work/logs/$name.log" 2>&1 || [ ! -e "$output" ]; then
        echo "selftest: FAIL could not derive $output, see $work/logs/$name.log"
        exit 1
    fi
    echo "$key" > "$work/stamps/$name"
}

models=(tb/models/*.v)
tools=(checks/netlist.py checks/cell_models.py checks/scan_chains.py checks/selftest/derive.py)
derive synth_cells "$work/synth_cells.v" "$synth" "${tools[@]}" "${models[@]}" -- \
    python3 checks/cell_models.py "$synth" "$work/synth_cells.v" --project-models "${models[@]}"
derive open_data "$work/open_data.v" "$synth" "$work/synth_cells.v" "${tools[@]}" -- \
    python3 checks/selftest/derive.py open-data "$synth" "$work/open_data.v" --models "$work/synth_cells.v" "${models[@]}"

derive stitched "$work/stitched.v" "$placed" checks/selftest/stitch.tcl -- \
    env GOOD_DB="$placed" STITCHED="$work/stitched.v" "${openroad[@]}" checks/selftest/stitch.tcl
derive stitched_cells "$work/stitched_cells.v" "$work/stitched.v" "${tools[@]}" "${models[@]}" -- \
    python3 checks/cell_models.py "$work/stitched.v" "$work/stitched_cells.v" --project-models "${models[@]}"
derive cut_chain "$work/cut_chain.v" "$work/stitched.v" "$work/stitched_cells.v" "${tools[@]}" -- \
    python3 checks/selftest/derive.py cut-chain "$work/stitched.v" "$work/cut_chain.v" --chain 3 \
    --models "$work/stitched_cells.v" "${models[@]}"
derive scan_enable_low "$work/scan_enable_low.v" "$work/stitched.v" "$work/stitched_cells.v" "${tools[@]}" -- \
    python3 checks/selftest/derive.py scan-enable-low "$work/stitched.v" "$work/scan_enable_low.v" --chain 5 \
    --models "$work/stitched_cells.v" "${models[@]}"

derive def "$work/placed.def" "$placed" -- \
    env CHECK_DB="$placed" CHECK_DEF="$work/placed.def" "${openroad[@]}" checks/selftest/write_def.tcl
derive gds "$work/placed.gds" "$work/placed.def" checks/selftest/gds.py -- \
    "$python" checks/selftest/gds.py stream "$work/placed.def" "$work/placed.gds"
for fault in m8 keepout unmapped; do
    derive "gds_$fault" "$work/$fault.gds" "$work/placed.gds" checks/selftest/gds.py -- \
        "$python" checks/selftest/gds.py "add-$fault" "$work/placed.gds" "$work/$fault.gds"
done

for fault in wide_grid slvt macro_removed spares; do
    derive "$fault" "$work/$fault.odb" "$placed" checks/selftest/corrupt_db.tcl -- \
        env GOOD_DB="$placed" BAD_DB="$work/$fault.odb" FAULT=$fault "${openroad[@]}" checks/selftest/corrupt_db.tcl
done
derive clock_tree "$work/clock_tree.odb" "$placed" checks/selftest/clock_tree.tcl constraints/func.sdc "$PLATFORM_BUILD/setRC.tcl" -- \
    env GOOD_DB="$placed" TREE_DB="$work/clock_tree.odb" ROOT="$root" "${openroad[@]}" checks/selftest/clock_tree.tcl

# The same constraints with a clock-path slew limit, one loose and one tight.
for mode in func shift; do
    { cat constraints/$mode.sdc; echo "set_max_transition 2000 -clock_path [all_clocks]"; } > "$work/sdc_loose/$mode.sdc"
    { cat constraints/$mode.sdc; echo "set_max_transition 20 -clock_path [all_clocks]"; } > "$work/sdc_tight/$mode.sdc"
done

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
    summary=$(grep -E "^check-[a-z-]+: (PASS|FAIL)" "$log" | tail -1)
    local seen=PASS
    [ $status -ne 0 ] && seen=FAIL
    if [ "$seen" = "$verdict" ] && [[ $summary == "check-$check: $verdict"* ]] && grep -qF -- "$phrase" <<< "$summary"; then
        passed=$((passed + 1))
        echo "selftest: ok    $check $verdict as expected: ${summary#check-$check: }"
    else
        failed=$((failed + 1))
        echo "selftest: WRONG $check gave $seen (status $status), expected $verdict with '$phrase': ${summary:-no summary}, see $log"
    fi
}

expect four-state PASS "known in all" checks/four_state.sh rtl "$work/four_state_rtl"
expect four-state PASS "known in all" checks/four_state.sh "$synth" "$work/four_state_synth"
expect four-state FAIL "det_ready=x" checks/four_state.sh "$work/open_data.v" "$work/four_state_open_data"
expect four-state FAIL "missing" checks/four_state.sh "$work/none.v" "$work/four_state_none"

expect scan FAIL "chains not stitched" checks/scan.sh "$placed" "$work/scan_placed"
expect scan PASS "8 chains flush" checks/scan.sh "$work/stitched.v" "$work/scan_stitched"
# The traced order with two flops of chain 2 swapped stands for a wrong chain list.
awk '$1 == 2 && $2 == 10 { held = $0; next } { print } $1 == 2 && $2 == 11 { print held }' \
    "$work/scan_stitched/chains.txt" > "$work/swapped_chains.txt"
expect scan FAIL "chain 2 differs" env SCAN_CHAIN_LIST="$work/swapped_chains.txt" \
    checks/scan.sh "$work/stitched.v" "$work/scan_swapped"
expect scan FAIL "chain 3 broken" checks/scan.sh "$work/cut_chain.v" "$work/scan_cut_chain"
expect scan FAIL "1 of 8 chains do not flush" checks/scan.sh "$work/scan_enable_low.v" "$work/scan_enable_low"
expect scan FAIL "missing" checks/scan.sh "$work/none.v" "$work/scan_none"

expect gds-layers PASS "M8 0" "$python" checks/gds_layers.py "$work/placed.gds"
expect gds-layers FAIL "M8 1" "$python" checks/gds_layers.py "$work/m8.gds"
expect gds-layers FAIL "26/0 with 1 shape" "$python" checks/gds_layers.py "$work/unmapped.gds"
expect gds-layers FAIL "missing" "$python" checks/gds_layers.py "$work/none.gds"

expect gds-keepout PASS "no shape in the keep-out" "$python" checks/gds_keepout.py "$work/placed.gds"
expect gds-keepout FAIL "1 shape in the keep-out" "$python" checks/gds_keepout.py "$work/keepout.gds"
grep -v keepout_size flow/ascidian/settings.tcl > "$work/no_keepout.tcl"
expect gds-keepout FAIL "keepout_size 0 times" "$python" checks/gds_keepout.py "$work/placed.gds" "$work/no_keepout.tcl"
expect gds-keepout FAIL "missing" "$python" checks/gds_keepout.py "$work/none.gds"

expect grid-tracks PASS "M7" env CHECK_DB="$placed" "${openroad[@]}" checks/grid_tracks.tcl
expect grid-tracks FAIL "over on M7" env CHECK_DB="$work/wide_grid.odb" "${openroad[@]}" checks/grid_tracks.tcl
expect grid-tracks FAIL "missing" env CHECK_DB="$work/none.odb" "${openroad[@]}" checks/grid_tracks.tcl

expect slvt PASS "limit 28%" env CHECK_DB="$placed" "${openroad[@]}" checks/slvt.tcl
expect slvt FAIL "limit 28%" env CHECK_DB="$work/slvt.odb" "${openroad[@]}" checks/slvt.tcl
expect slvt FAIL "missing" env CHECK_DB="$work/none.odb" "${openroad[@]}" checks/slvt.tcl

expect instances PASS "21 macros" env CHECK_DB="$placed" "${openroad[@]}" checks/instances.tcl
expect instances FAIL "not 21 macros" env CHECK_DB="$work/macro_removed.odb" "${openroad[@]}" checks/instances.tcl
expect instances FAIL "spare faults" env CHECK_DB="$work/spares.odb" "${openroad[@]}" checks/instances.tcl
expect instances FAIL "missing" env CHECK_DB="$work/none.odb" "${openroad[@]}" checks/instances.tcl

# The plain tree's leaves are over the 60 ps bar at TT (about 95 ps on placement
# estimates), and its trunk over the 100 ps bar of the tree's own cells, so
# each case raises the bars that it does not test out of its way.
expect clock-slew FAIL "no clock tree" python3 checks/clock_slew.py "$placed" --work "$work/slew_placed" --tree-bar-ps 100000
expect clock-slew FAIL "over the 60 ps bar at TT" python3 checks/clock_slew.py "$work/clock_tree.odb" --work "$work/slew_bar" \
    --tree-bar-ps 100000
expect clock-slew FAIL "tree cell inputs of clk over the 100 ps bar" python3 checks/clock_slew.py "$work/clock_tree.odb" \
    --work "$work/slew_cells" --typical-bar-ps 200
expect clock-slew PASS "no set_max_transition" python3 checks/clock_slew.py "$work/clock_tree.odb" --work "$work/slew_tree" \
    --typical-bar-ps 200 --tree-bar-ps 100000
expect clock-slew PASS "within the SDC clock-path limit" python3 checks/clock_slew.py "$work/clock_tree.odb" \
    --sdc-dir "$work/sdc_loose" --work "$work/slew_loose" --typical-bar-ps 200 --tree-bar-ps 100000
expect clock-slew FAIL "over the SDC clock-path limit of 20.0 ps" python3 checks/clock_slew.py "$work/clock_tree.odb" \
    --sdc-dir "$work/sdc_tight" --work "$work/slew_tight" --typical-bar-ps 200 --tree-bar-ps 100000
expect clock-slew FAIL "missing" python3 checks/clock_slew.py "$work/none.odb" --work "$work/slew_none"

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
