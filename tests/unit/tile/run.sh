#!/bin/sh
# tile smoke test: eight tiles on behavioural banks against the reference model
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/tile_rtl/smoke}
bands=${BANDS:-48}
pixels=${PIXELS:-5}
lane_rtl=${LANE_RTL:-"$(ls "$root"/rtl/qrd_cordic_*.sv "$root"/rtl/qrd_mult_*.sv)"}

mkdir -p "$out"
python3 "$root/tests/unit/tile/make_case.py" --out "$out/case" --bands "$bands" --pixels "$pixels" ${D0:+--d0 $D0}
verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GBANDS="$bands" -GPIXELS="$pixels" -GRESET_AT="${RESET_AT:-0}" -GCASE="\"$out/case\"" \
  --top-module tb_tile -Mdir "$out/obj" -o tb_tile \
  "$root/tests/unit/tile/tb_tile.sv" "$root"/rtl/qrd_tile*.sv "$root/rtl/qrd_clock_gate.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" $lane_rtl >"$out/build.log"

# flops start at zero, at one and at random, so no check may rely on a start value
for start in ${STARTS:-0 1 2}; do
  "$out/obj/tb_tile" +issues +verilator+seed+1 +verilator+rand+reset+$start | tee "$out/run.$start.log"
  grep -q '^PASS' "$out/run.$start.log"

  # without a reset the issue cycles must be those of the schedule replay
  if [ "${RESET_AT:-0}" = 0 ]; then
    starts=$(cat "$out/case/starts.txt")
    python3 "$root/tests/unit/tile/compare_schedule.py" --log "$out/case/issues.txt" --bands "$bands" --starts $starts
  fi
done
