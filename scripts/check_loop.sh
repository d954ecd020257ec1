#!/usr/bin/env bash
# Nine-cycle loop of the transform engine, measured in a Verilator simulation
# usage: scripts/check_loop.sh [RTL folder]   (default: rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${CHECK_WORK:-build/checks}/loop
mkdir -p "$work"

files="$rtl/spc_pkg.sv macros/fakeregfile_128x64.sv tb/unit/ICGx1_ASAP7_75t_R.sv"
for module in clock_gate sram_work twiddle_rom twiddle_lookup carry_save_multiplier complex_multiplier \
              butterfly inverse_butterfly round block_scale drain regfile engine_control engine; do
  files="$files $rtl/spc_$module.sv"
done

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module loop_tb \
     -Mdir "$work/obj" -o loop_tb $files tb/unit/loop_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "LOOP CHECK FAIL: the testbench did not build"
  exit 1
fi
"$work/obj/loop_tb" | tee "$work/loop.log"
grep -q "^LOOP CHECK PASS" "$work/loop.log"
