#!/bin/bash
set -uo pipefail

# Each round extracts, repairs and routes in sessions of their own. Routing
# starts again in a new session when it stops on a pin without access point
# (exit status 3), at most six times a round.
openroad="openroad -no_init -no_splash -exit"
for round in 1 2; do
    export ECO_ROUND=$round
    rm -f "$STAGE_DIR/11_eco_${round}_access.txt" "$STAGE_DIR/11_eco_access.txt"
    $openroad flow/ascidian/eco_extract.tcl || exit 1
    $openroad flow/ascidian/eco.tcl || exit 1
    for attempt in 1 2 3 4 5 6; do
        $openroad flow/ascidian/eco_route.tcl
        status=$?
        [ $status -eq 0 ] && break
        [ $status -eq 3 ] && [ $attempt -lt 6 ] || exit 1
    done
done
