#!/bin/bash
# flow/flat/negative.sh FIXTURE
set -uo pipefail

fixture=$1
out=build/flat/negative
export FLAT_SOURCE=signoff FLAT_CORNERS=SS FLAT_MODES=func
failed=0

# check NAME MESSAGE SIGNOFF: the run must fail, and say MESSAGE
check() {
  local name=$1 message=$2 signoff=$3
  echo "case $name: expected to fail"
  env FLAT_SIGNOFF="$signoff" FLAT_OUT="$out/$name" flow/flat/run.sh > "$out/$name.log" 2>&1
  local status=$?
  grep -v '^Warning' "$out/$name.log" | sed 's/^/  /'
  if [ $status -ne 0 ] && grep -qF "$message" "$out/$name.log"; then
    echo "case $name: failed as expected (exit $status)"
  else
    echo "case $name: exit $status, not the expected failure"
    failed=1
  fi
}

# a met report passes, and fails once its bank read hold is negative
rm -rf "$out/slack_met" "$out/slack_negative"
mkdir -p "$out/slack_met" "$out/slack_negative"
cp tests/cases/flat_slack/flat_SS_func.rpt "$out/slack_met/"
sed 's/^bank_read_hold_ps .*/bank_read_hold_ps -1.5/' tests/cases/flat_slack/flat_SS_func.rpt \
  > "$out/slack_negative/flat_SS_func.rpt"
if python3 flow/flat/summary.py --source signoff --out "$out/slack_met" --corners SS --modes func \
    > "$out/slack_met.log" 2>&1; then
  echo "case slack_met: passed as expected"
else
  sed 's/^/  /' "$out/slack_met.log"
  echo "case slack_met: failed on a met report"
  failed=1
fi
echo "case slack_negative: expected to fail"
python3 flow/flat/summary.py --source signoff --out "$out/slack_negative" --corners SS --modes func \
  > "$out/slack_negative.log" 2>&1
status=$?
sed 's/^/  /' "$out/slack_negative.log"
if [ $status -ne 0 ] && grep -qF "SS func bank_read_hold_ps -1.5" "$out/slack_negative.log" \
    && grep -qx "flat timing: negative slack" "$out/slack_negative.log"; then
  echo "case slack_negative: failed as expected (exit $status)"
else
  echo "case slack_negative: exit $status, not the expected failure"
  failed=1
fi

# one level's netlists and parasitics without the tile's SPEF
rm -rf "$out/no_tile_spef"
for level in colonia_qrd qrd_tile; do
  mkdir -p "$out/no_tile_spef/$level/layout" "$out/no_tile_spef/$level/parasitics"
  ln -s "$(realpath "$fixture/$level/layout/final.v")" "$out/no_tile_spef/$level/layout/final.v"
done
ln -s "$(realpath "$fixture/colonia_qrd/parasitics/SS.spef")" "$out/no_tile_spef/colonia_qrd/parasitics/SS.spef"
check no_tile_spef "missing input $out/no_tile_spef/qrd_tile/parasitics/SS.spef" "$out/no_tile_spef"

# a tile whose input registers for the bank data have another name
rm -rf "$out/renamed"
mkdir -p "$out/renamed/qrd_tile/layout" "$out/renamed/qrd_tile/parasitics"
cp -r "$fixture/colonia_qrd" "$out/renamed/"
sed 's/bank_rdata_q/bank_rdata_hold/g' "$fixture/qrd_tile/layout/final.v" > "$out/renamed/qrd_tile/layout/final.v"
sed 's/bank_rdata_q/bank_rdata_hold/g' "$fixture/qrd_tile/parasitics/SS.spef" > "$out/renamed/qrd_tile/parasitics/SS.spef"
check renamed 'g_tile[0].u_tile/bank_rdata_q*/D selects nothing' "$out/renamed"

exit $failed
