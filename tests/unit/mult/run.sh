#!/bin/sh
# builds and runs the multiplier unit test from the repository root; fails unless the bench prints PASS
set -e
cd "$(dirname "$0")/../../.."
python3 tests/unit/mult/mult_vectors.py
verilator --binary --timing -j 4 --top-module tb_qrd_mult_unit --Mdir build/unit/mult \
  tests/unit/mult/tb_qrd_mult_unit.sv \
  rtl/qrd_mult_unit.sv rtl/qrd_mult_booth.sv rtl/qrd_mult_compress.sv rtl/qrd_mult_csa_level.sv
timeout 300 build/unit/mult/Vtb_qrd_mult_unit "$@" | tee build/unit/mult/run.log
grep -q '^PASS' build/unit/mult/run.log
