#!/bin/bash
set -euo pipefail

name=$1
outputs=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "usage: scripts/stage.sh NAME \"OUTPUT...\" INPUT... -- COMMAND..." >&2
    exit 2
fi
shift

stamp_dir=${STAGE_DIR:?}/stamps
log_dir=$STAGE_DIR/logs
mkdir -p "$stamp_dir" "$log_dir"
stamp=$stamp_dir/$name

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage $name: input $input is missing" >&2
        exit 1
    fi
done
# The key hashes the inputs' contents, not their dates. Earlier stages' stamps
# are inputs too, so a change reruns its stage and every stage after it.
key=$( (printf '%s\n' "$*"; sha256sum "${inputs[@]}") | sha256sum | cut -d' ' -f1)

fresh=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] || fresh=0
for output in $outputs; do
    [ -e "$output" ] || fresh=0
done
if [ $fresh -eq 1 ]; then
    echo "stage $name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "stage $name: running, log in $log_dir/$name.log"
start=$(date +%s)
if ! "$@" > "$log_dir/$name.log" 2>&1; then
    grep -E '^(Error|ERROR|\[ERROR)|error:' "$log_dir/$name.log" | tail -20 >&2 || true
    tail -5 "$log_dir/$name.log" >&2
    echo "stage $name: FAILED after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "stage $name: $output was not written" >&2
        exit 1
    fi
done
grep -E "^($name|[a-z_]+): " "$log_dir/$name.log" | grep -v '^stage ' || true
echo "stage $name: done in $(( $(date +%s) - start )) s"
echo "$key" > "$stamp"
