#!/bin/bash
# short run of the top with the real qrd_tile: no assertion may fire and every pixel gives a result
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top_rtl/real
mkdir -p "$out"
rtl=$root/rtl
tile_files=$(ls "$rtl"/qrd_tile*.sv "$rtl"/qrd_cordic_*.sv "$rtl"/qrd_mult_*.sv)
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_real_tile \
  -Mdir "$out/obj" "$root/tests/unit/top/tb_real_tile.sv" \
  "$rtl/colonia_qrd.sv" "$rtl/qrd_feeder.sv" "$rtl/qrd_window_ram.sv" "$rtl/qrd_factor_ram.sv" \
  "$rtl/qrd_operand_rotator.sv" "$rtl/qrd_broadcast.sv" "$rtl/qrd_reduction_tree.sv" "$rtl/qrd_scheduler.sv" \
  "$rtl/qrd_score_unit.sv" "$rtl/qrd_result_queue.sv" "$rtl/qrd_apb_regs.sv" "$rtl/qrd_apb_word.sv" \
  "$rtl/qrd_set_transfer.sv" "$rtl/qrd_clock_gate.sv" "$rtl/qrd_sync_bit.sv" "$rtl/qrd_reset_sync.sv" \
  "$rtl/models/fakeram_256x128.sv" "$rtl/models/fakeram_256x64.sv" "$rtl/models/fakeram7_256x32.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" $tile_files > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_real_tile" +verilator+seed+1 | tee "$out/run.log"
grep -q "^1 passed, 0 failed" "$out/run.log"
