#!/bin/bash
# tests/supply/negative.sh PLACED_ODB
# The supply check must pass on a copy of the level with its supplies connected, and fail on the
# same copy with four supply pins cut or moved, naming each of them.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
input=$1
out=$root/build/supply/negative
openroad="openroad -exit -no_init -threads ${THREADS:-4}"
mkdir -p "$out"
cd "$root"

if ! env STAGE_INPUT="$input" CONNECTED_OUTPUT="$out/connected.odb" STAGE_OUTPUT="$out/cut.odb" \
    $openroad tests/supply/cut.tcl > "$out/cut.log" 2>&1; then
  tail -n 5 "$out/cut.log"
  echo "SUPPLY NEGATIVE FAIL: no copies made from $input"
  exit 1
fi
grep '^cut ' "$out/cut.log"

env LEVEL=qrd_tile STAGE_INPUT="$out/connected.odb" $openroad flow/check_supply.tcl > "$out/connected.log" 2>&1
code=$?
if [ $code -ne 0 ] || ! grep -q '^check-supply qrd_tile: all [0-9]* supply pins on their supply' "$out/connected.log"; then
  tail -n 5 "$out/connected.log"
  echo "SUPPLY NEGATIVE FAIL: the check does not pass on the connected copy (exit $code), so the cut copy shows nothing"
  exit 1
fi
echo "connected copy: $(grep '^check-supply' "$out/connected.log")"

env LEVEL=qrd_tile STAGE_INPUT="$out/cut.odb" $openroad flow/check_supply.tcl > "$out/cut_check.log" 2>&1
code=$?
grep -E '^(FAIL|check-supply)' "$out/cut_check.log"
status=0
[ $code -ne 0 ] || status=1
for line in 'TAPCELL_ASAP7_75t_[A-Z]* *VDD *POWER *1 on no net' \
    ' VSS *GROUND *1 on no net' ' VDD *POWER *1 on a signal net' ' VSS *GROUND *1 on the POWER net VDD' \
    '^check-supply qrd_tile: 4 of [0-9]* supply pins off their supply and 0 masters'; do
  if ! grep -q "$line" "$out/cut_check.log"; then
    echo "missing from the check's output: $line"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "cut copy: the check fails as it must (exit $code)"
  echo "SUPPLY NEGATIVE PASS"
else
  echo "cut copy: not caught as cut (exit $code)"
  echo "SUPPLY NEGATIVE FAIL"
fi
exit $status
