#!/usr/bin/env bash
# Cells by unit, from a hierarchical mapping onto the ASAP7 RVT cells at SS
# usage: scripts/count_cells.sh [RF_ENTRIES]   (default: the package's value)
set -euo pipefail
cd "$(dirname "$0")/.."

entries=${1:-$(sed -nE 's/.*RF_ENTRIES *= *([0-9]+).*/\1/p' rtl/spc_pkg.sv)}
work=build/cells/rf$entries
mkdir -p "$work"

# Liberty at the slow corner, unpacked into the work folder
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for file in "$lib_dir"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_SS_nldm_*.lib.gz; do
  zcat "$file" > "$work/$(basename "$file" .gz)"
  liberty="$liberty -liberty $work/$(basename "$file" .gz)"
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/sequential.lib"

# The package at the requested size
sed -E "s/(RF_ENTRIES *= *)[0-9]+/\1$entries/" rtl/spc_pkg.sv > "$work/spc_pkg.sv"
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("spc_pkg.sv")))')
macros="fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeram_256x128"

# One mapping per unit, run side by side
units="salalah_pc spc_ddc spc_osb spc_line_control spc_regfile spc_engine spc_scheduler spc_output spc_core_regs spc_fabric_regs"
for unit in $units; do
  cat > "$work/$unit.ys" <<YOSYS
read_slang $work/spc_pkg.sv $files macros/*.sv tb/unit/ICGx1_ASAP7_75t_R.sv --top $unit $(printf -- '--blackboxed-module %s ' $macros ICGx1_ASAP7_75t_R)
hierarchy -top $unit
synth -top $unit -run coarse
opt -full
techmap
opt -fast
dfflibmap -liberty $work/sequential.lib
abc $liberty -liberty $work/sequential.lib
opt_clean
tee -o $work/$unit.stat stat
YOSYS
done
printf '%s\n' $units | xargs -P 5 -I{} sh -c "TMPDIR=/tmp yosys -q -l $work/{}.log -s $work/{}.ys > /dev/null"

# Table: cells and flip-flops of each unit (the engine includes the register file)
printf '%-18s %8s %8s\n' unit cells flops
for unit in $units; do
  cells=$(sed -nE 's/^ +([0-9]+) +cells$/\1/p' "$work/$unit.stat" | tail -1)
  flops=$(awk '/DFF/ {sum += $1} END {print sum + 0}' "$work/$unit.stat")
  printf '%-18s %8s %8s\n' "$unit" "$cells" "$flops"
done | tee "$work/cells.txt"
