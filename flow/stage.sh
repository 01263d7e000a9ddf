#!/bin/bash
# flow/stage.sh OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the contents of the inputs and the command line are those
# of its last successful run. The command's output goes to OUTPUT.log.
set -euo pipefail

output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $output: missing input $input" >&2
    exit 1
  fi
done

digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.sha256" ] && [ "$(cat "$output.sha256")" = "$digest" ]; then
  echo "stage $output: up to date"
  exit 0
fi

# STAGE_DRY=1 reports the stage's state and runs nothing
if [ -n "${STAGE_DRY:-}" ]; then
  echo "stage $output: would run"
  exit 0
fi

mkdir -p "$(dirname "$output")"
rm -f "$output.sha256"
echo "stage $output: running $*"
start=$(date +%s)
if ! "$@" > "$output.log" 2>&1; then
  tail -n 40 "$output.log" >&2
  echo "stage $output: failed, see $output.log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  tail -n 20 "$output.log" >&2
  echo "stage $output: the command left no $output" >&2
  exit 1
fi
echo "$digest" > "$output.sha256"
echo "stage $output: done in $(( $(date +%s) - start )) s"
