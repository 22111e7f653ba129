#!/bin/sh
# ============================================================================
# stage.sh
# Run a flow stage when the content of its inputs changed
# ============================================================================
# usage: stage.sh STAMP OUTPUT "INPUT FILES" COMMAND...
set -eu

stamp=$1
output=$2
inputs=$3
shift 3

sum=$(cat $inputs | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "up to date: $output"
    exit 0
fi

rm -f "$stamp"
"$@"
[ -f "$output" ] || { echo "stage wrote no $output" >&2; exit 1; }
echo "$sum" > "$stamp"
