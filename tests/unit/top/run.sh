#!/bin/bash
# builds and runs the top's unit test in build/top_rtl/unit
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top_rtl/unit
mkdir -p "$out"
rtl=$root/rtl
verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
  -Mdir "$out/obj" \
  "$root/tests/unit/top/tb_top.sv" "$root/tests/unit/top/tile_responder.sv" ${EXTRA:-} \
  "$rtl/colonia_qrd.sv" "$rtl/qrd_feeder.sv" "$rtl/qrd_window_ram.sv" "$rtl/qrd_factor_ram.sv" \
  "$rtl/qrd_operand_rotator.sv" "$rtl/qrd_broadcast.sv" "$rtl/qrd_reduction_tree.sv" "$rtl/qrd_scheduler.sv" \
  "$rtl/qrd_score_unit.sv" "$rtl/qrd_result_queue.sv" "$rtl/qrd_apb_regs.sv" "$rtl/qrd_apb_word.sv" \
  "$rtl/qrd_set_transfer.sv" "$rtl/qrd_clock_gate.sv" "$rtl/qrd_sync_bit.sv" "$rtl/qrd_reset_sync.sv" \
  "$rtl/models/fakeram_256x128.sv" "$rtl/models/fakeram_256x64.sv" "$rtl/models/fakeram7_256x32.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
# flops start at zero, at one and at random, so no check may rely on a start value
for start in 0 1 2; do
  "$out/obj/Vtb_top" +verilator+seed+1 +verilator+rand+reset+$start | tee "$out/run.$start.log"
  grep -q "^1 passed, 0 failed" "$out/run.$start.log"
done
