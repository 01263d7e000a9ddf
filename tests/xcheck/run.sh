#!/bin/bash
# four-state run of the top in Icarus: no control output may be unknown after reset
# RTL_DIR points the run at another RTL tree, OUT at another build folder
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/xcheck}
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$root/tests/xcheck/xcheck_tb.sv" "$rtl"/*.sv "$rtl"/models/*.sv \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" > "$out/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/build.log" | tail -20; echo "XCHECK FAIL: build"; exit 1; }

# the scenarios run side by side, one thread each
scenarios="results core_reset apb_reset"
for scenario in $scenarios; do
  timeout 240 vvp -n "$out/xcheck.vvp" +scenario=$scenario > "$out/$scenario.log" 2>&1 &
  eval "pid_$scenario=$!"
done

status=0
for scenario in $scenarios; do
  pid=pid_$scenario
  wait "${!pid}"
  code=$?
  log=$out/$scenario.log
  # an assertion of the RTL that fails on an unknown value counts too
  if [ $code -ne 0 ] || ! grep -qx "XCHECK PASS" "$log" || grep -q "XCHECK FAIL\|^ERROR" "$log"; then
    echo "$scenario: failed (exit $code)"
    grep -m 5 "XCHECK FAIL\|^ERROR" "$log"
    tail -n 3 "$log"
    status=1
  else
    echo "$scenario: $(grep "^xcheck" "$log")"
  fi
done

[ $status -eq 0 ] && echo "XCHECK PASS" || echo "XCHECK FAIL"
exit $status
