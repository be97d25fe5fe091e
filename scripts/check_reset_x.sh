#!/bin/bash
# Four-state reset simulation of nsc_core in Icarus. ROOT may name a patched copy of the project.
ROOT=${1:-.}
OUT=$(realpath -m ${2:-build/reset_x})
cd "$ROOT"
mkdir -p $OUT

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o $OUT/sim -s nsc_reset_x_tb $files rtl/macros/*.sv tests/reset_x/icg_model.v \
  tests/reset_x/nsc_reset_x_tb.sv > $OUT/build.log 2>&1 || { cat $OUT/build.log; echo "RESET_X FAIL: the simulation does not build"; exit 1; }
timeout 600 vvp -n $OUT/sim > $OUT/sim.log 2>&1
cat $OUT/sim.log | tail -n 8
grep -q "^RESET_X PASS" $OUT/sim.log
