#!/bin/sh
# builds and runs the lane unit test from the repository root; fails unless the bench prints PASS
set -e
cd "$(dirname "$0")/../../.."
python3 tests/unit/lane/lane_vectors.py
verilator --binary --timing -j 4 --top-module tb_qrd_cordic_lane --Mdir build/unit/lane \
  tests/unit/lane/tb_qrd_cordic_lane.sv \
  rtl/qrd_cordic_lane.sv rtl/qrd_cordic_prerot.sv rtl/qrd_cordic_length.sv \
  rtl/qrd_cordic_stage.sv rtl/qrd_cordic_pair.sv rtl/qrd_cordic_gain.sv
timeout 300 build/unit/lane/Vtb_qrd_cordic_lane "$@" | tee build/unit/lane/run.log
grep -q '^PASS' build/unit/lane/run.log
