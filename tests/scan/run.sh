#!/bin/bash
# tests/scan/run.sh LEVEL NETLIST [TILE_NETLIST]
# EXPECT is the stitching stage's scan_chains.txt, which the traced lengths must match
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
netlist=$2
tile=${3:-}
out=${OUT:-$root/build/scan/$level}
seed=${SEED:-1}
prune=${PRUNE:-$([ "$level" = colonia_qrd ] && echo 1 || echo 0)}
four_state=${FOUR_STATE:-$([ "$level" = qrd_tile ] && echo 1 || echo 0)}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$root/build/scan/cells
mkdir -p "$out" "$cells"

fail() {
  echo "scan $level: $*"
  echo "SCAN FAIL"
  exit 1
}

for file in "$netlist" $tile ${EXPECT:-}; do
  [ -f "$file" ] || fail "missing $file"
done

# The kit's models are for RVT only, so the LVT and SLVT cells are copies with the suffix changed.
kit_files=()
for file in "$kit"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_*.v; do
  [ -f "$file" ] || fail "no kit model $file"
  kit_files+=("$file")
  for flavour in L SL; do
    copy=$cells/$(basename "$file" .v).$flavour.v
    if [ ! -f "$copy" ] || [ "$file" -nt "$copy" ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy.tmp" && mv "$copy.tmp" "$copy"
    fi
    kit_files+=("$copy")
  done
done

# the bench's flop and clock gate models against the kit's
sed 's/_ASAP7_75t_\([RL]\)\b/_model_\1/g' "$root/tests/scan/cells.sv" > "$out/cells_model.sv"
iverilog -g2012 -o "$out/cell_check.vvp" -s cell_check "$root/tests/scan/cell_check.sv" "$out/cells_model.sv" \
  "$kit"/asap7sc7p5t_SEQ_RVT_*.v > "$out/cell_check.log" 2>&1 || fail "cell check build"
vvp -n "$out/cell_check.vvp" >> "$out/cell_check.log" 2>&1
grep "^cell_check:" "$out/cell_check.log" | tail -n 1
grep -qx "CELL CHECK PASS" "$out/cell_check.log" || fail "cell models differ from the kit's"

# chains
models=()
[ "$level" = colonia_qrd ] && models=("$root"/rtl/models/fakeram*.sv)
trace_args=(--top "$level" --bench "$out/scan_settings.svh" --report "$out/chains.json" --models "${models[@]}")
[ -n "$tile" ] && trace_args+=(--tile "$tile")
[ -n "${EXPECT:-}" ] && trace_args+=(--expect "$EXPECT")
# The Verilator build of the whole top takes about nine minutes. With scan_en held high, only the
# scan inputs, clock trees and scan enables reach the scan outputs, so the rest can be left out.
rm -rf "$out/pruned" "$out/scan_settings.svh"
mkdir -p "$out/pruned"
trace_args+=(--prune "$out/pruned")
pruned=("$out/pruned/$level.v")
[ -n "$tile" ] && pruned=("$out/pruned/qrd_tile.v" "${pruned[@]}")
sources=($tile "$netlist")
[ "$prune" = 1 ] && sources=("${pruned[@]}")
python3 "$root/tests/scan/chains.py" "$netlist" "${trace_args[@]}" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains cannot be traced"

# Verilator has two states, so an unknown reaches scan_out only as a random start value. Icarus
# starts every flop unknown and fails a chain that still shows one after the flush. It takes about
# a minute on the tile's pruned netlist and ten on the top's, so it runs on the tile by default.
if [ "$four_state" = 1 ]; then
  start=$(date +%s)
  iverilog -g2012 -I"$out" -o "$out/four_state.vvp" -s scan_tb "$root/tests/scan/scan_tb.sv" \
    "$root/tests/scan/cells.sv" "${kit_files[@]}" "${pruned[@]}" > "$out/four_state.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/four_state.log" | tail -n 20; fail "four-state build"; }
  timeout 900 vvp -n "$out/four_state.vvp" >> "$out/four_state.log" 2>&1
  code=$?
  echo "scan $level: four-state shift in $(( $(date +%s) - start )) s"
  grep "^scan: chain" "$out/four_state.log" | sed 's/^scan:/scan four-state:/'
  if [ $code -ne 0 ] || ! grep -qx "SCAN PASS" "$out/four_state.log"; then
    tail -n 3 "$out/four_state.log"
    fail "four-state shift (exit $code)"
  fi
fi

# build
start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
  --x-initial unique --x-assign unique -I"$out" -Mdir "$out/obj" -o scan_tb -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$root/tests/scan/scan_tb.sv" "$root/tests/scan/cells.sv" "${kit_files[@]}" "${models[@]}" "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build"; }
echo "scan $level: built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
timeout 600 "$out/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/shift.log" 2>&1
code=$?
echo "scan $level: shifted in $(( $(date +%s) - start )) s"
grep "^scan:" "$out/shift.log"
if [ $code -ne 0 ] || ! grep -qx "SCAN PASS" "$out/shift.log"; then
  tail -n 3 "$out/shift.log"
  fail "shift (exit $code)"
fi
echo "SCAN PASS"
