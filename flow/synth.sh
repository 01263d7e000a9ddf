#!/bin/bash
# flow/synth.sh LEVEL OUTPUT [VARIABLE=VALUE...]: ORFS synthesis of one level at the slow corner,
# netlist copied to OUTPUT. Further arguments go to ORFS after the level's own settings.
set -euo pipefail

level=$1
output=$2
shift 2
work=$(realpath -m "$(dirname "$output")")/orfs
rm -rf "$work"
mkdir -p "$work"

# ORFS reads its ABC script from SCRIPTS_DIR. The run gets a folder of links to the stock scripts
# in which the speed script is the project's own, mapped for delay against ABC_CLOCK_PERIOD_IN_PS.
scripts=$work/scripts
mkdir -p "$scripts"
ln -s "$FLOW_HOME"/scripts/* "$scripts"/
ln -sfn "$(pwd)/flow/abc_delay.script" "$scripts/abc_speed.script"

# sources that the level's top module instantiates; the SRAMs stay macros
files=$(python3 flow/rtl_files.py "$level")

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no
# scan twin and would stay out of the chains.
make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$(pwd)/flow/$level/config.mk" \
  WORK_HOME="$work" \
  SCRIPTS_DIR="$scripts" \
  PROJECT_DIR="$(pwd)" \
  RTL_FILES="$(for f in $files; do printf '%s ' "$(pwd)/$f"; done)" \
  NUM_CORES="$THREADS" \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  "$@" \
  "$work/results/asap7/$level/base/1_2_yosys.v"

# Yosys writes the hardened tile's parameter values on its instances, which OpenSTA can't read.
# They are the RTL's defaults, so they are dropped.
python3 - "$work/results/asap7/$level/base/1_2_yosys.v" "$output" <<'PYTHON'
import re, sys
netlist = open(sys.argv[1]).read()
netlist = re.sub(r"\b(qrd_tile)\s*#\((?:[^()]|\([^()]*\))*\)", r"\1", netlist)
open(sys.argv[2], "w").write(netlist)
PYTHON
cp "$work/reports/asap7/$level/base/synth_stat.txt" "$(dirname "$output")/synth_stat.txt"
