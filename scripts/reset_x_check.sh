#!/usr/bin/env bash
# Four-state reset simulation in Icarus, every clock gate closed at the start
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/reset_x
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus's notes about constant selects in always_* blocks are expected
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb $files macros/*.sv \
  tb/reset/ICGx1_closed_start.sv tb/reset/reset_x_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"
grep -q "^RESET CHECK PASS" "$work/reset_x.log"
