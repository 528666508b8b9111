#!/bin/bash
set -uo pipefail

target=${1:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=$(basename "${target%.*}")
work=${2:-build/checks/four_state/$name}
limit=${FOUR_STATE_TIMEOUT:-1800}

fail() {
    echo "check-four-state: FAIL $target: $*"
    exit 1
}

mkdir -p "$work" || fail "cannot write $work"
models=(tb/models/*.v)
[ -e "${models[0]}" ] || fail "no project models in tb/models"

# SOURCES
if [ "$target" = rtl ]; then
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
    [ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
    for source in "${sources[@]}"; do
        [ -f "$source" ] || fail "$source is missing"
    done
else
    [ -f "$target" ] || fail "missing (not built yet)"
    netlist=$target
    if [[ $target == *.odb ]]; then
        netlist=$work/netlist.v
        CHECK_DB=$target CHECK_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit checks/write_netlist.tcl \
            > "$work/write_netlist.log" 2>&1 || fail "cannot write its netlist, see $work/write_netlist.log"
    fi
    python3 checks/cell_models.py "$netlist" "$work/cells.v" --project-models "${models[@]}" > "$work/cell_models.log" 2>&1 \
        || fail "no cell models: $(tail -1 "$work/cell_models.log")"
    sources=("$netlist" "$work/cells.v")
fi

# SIMULATION
if ! iverilog -g2012 -gno-assertions -o "$work/sim" -s four_state_tb \
        checks/four_state_tb.sv "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    grep -m 5 -i error "$work/compile.log"
    fail "Icarus could not compile it, see $work/compile.log"
fi
timeout "$limit" vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $work/sim.log"

result=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "the simulation printed no verdict, see $work/sim.log"
echo "check-four-state: ${result#FOUR-STATE } ($target)"
[[ $result == "FOUR-STATE PASS"* ]]
