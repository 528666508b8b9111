#!/bin/bash
set -uo pipefail

target=${1:?usage: checks/scan.sh NETLIST_OR_ODB [WORK_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=$(basename "$target")
work=${2:-build/checks/scan/${name%.*}}
limit=${SCAN_TIMEOUT:-1800}

fail() {
    echo "check-scan: FAIL $target: $*"
    exit 1
}

[ -f "$target" ] || fail "missing (not built yet)"
mkdir -p "$work" || fail "cannot write $work"
models=(tb/models/*.v)

# NETLIST
netlist=$target
if [[ $target == *.odb ]]; then
    netlist=$work/netlist.v
    if ! CHECK_DB=$target CHECK_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit checks/write_netlist.tcl \
            > "$work/write_netlist.log" 2>&1; then
        fail "cannot write its netlist, see $work/write_netlist.log"
    fi
fi
# The flops get 0.1 ns from clock to output. In zero time, a shift between a
# deep and a shallow branch of the clock tree races in the simulator, where
# the layout has the hold margin that the sign-off checks in shift mode.
python3 checks/cell_models.py "$netlist" "$work/cells.v" --project-models "${models[@]}" --clock-to-output-ns 0.1 \
    > "$work/cell_models.log" 2>&1 || fail "no cell models: $(tail -1 "$work/cell_models.log")"

# TRACE
chain_list=${SCAN_CHAIN_LIST:-}
compare=()
if [ -n "$chain_list" ]; then
    [ -f "$chain_list" ] || fail "the chain list $chain_list is missing"
    compare=(--chain-list "$chain_list")
fi
python3 checks/scan_chains.py "$netlist" --models "$work/cells.v" "${models[@]}" "${compare[@]}" \
    --plusargs "$work/chains.plusargs" --list "$work/chains.txt" > "$work/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -q "chains not stitched" "$work/trace.log" && fail "chains not stitched"
    grep "FAIL" "$work/trace.log" | head -3 | sed 's/^scan chains: /  /'
    fail "$(grep -m1 FAIL "$work/trace.log" | sed 's/^scan chains: FAIL //')"
fi
lengths=$(grep -o 'lengths [0-9 ]*' "$work/trace.log")

# SHIFT SIMULATION
if ! iverilog -g2012 -gno-assertions -o "$work/sim" -s scan_tb \
        checks/scan_tb.sv "$netlist" "$work/cells.v" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -m 5 -i error "$work/compile.log"
    fail "Icarus could not compile it, see $work/compile.log"
fi
mapfile -t plusargs < "$work/chains.plusargs"
timeout "$limit" vvp -n "$work/sim" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"

result=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "the simulation printed no verdict, see $work/sim.log"
if [[ $result != "SCAN PASS"* ]]; then
    grep '^chain .*wrong' "$work/sim.log" | head -3 | sed 's/^/  /'
    fail "${result#SCAN FAIL }, $lengths"
fi
echo "check-scan: PASS 8 chains flush, $lengths${chain_list:+, in the order of $chain_list} ($target)"
