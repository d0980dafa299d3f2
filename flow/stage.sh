#!/bin/bash
# Flow stage runner
# Usage: flow/stage.sh STAMP LOG OUTPUT INPUT... -- COMMAND...
# The stage runs when OUTPUT is missing or the content of an input or the command has changed since the stamp.
set -euo pipefail

stamp=$1
log=$2
output=$3
shift 3
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Hash the command and the content of every input
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input" >&2
    exit 1
  fi
done
hash=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$output is up to date"
  exit 0
fi

# Run the stage
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
mkdir -p "$(dirname "$log")"
echo "Running $(basename "$log" .log) for $output"
start=$(date +%s)
# A stage may read its own log, for messages that a command prints before it fails
export FLOW_LOG="$log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "Stage failed after $(( $(date +%s) - start )) s, log in $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "Stage wrote no $output, log in $log" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "Finished in $(( $(date +%s) - start )) s, log in $log"
