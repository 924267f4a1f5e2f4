#!/usr/bin/env bash
# Builds the update unit testbench with Verilator and runs the directed and random vectors.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/update_unit}
count=${RANDOM_VECTORS:-1000000}
seed=${SEED:-1}
mkdir -p "$out"

"$root/scripts/lvt_cell_models.sh" "$out/lvt_cells.v"
python3 "$root/tests/cases/update_unit/gen_vectors.py" --random "$count" --seed "$seed" "$out/random.vec"

rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal --Mdir "$out/obj" --top-module tb_update_unit \
  "$root/tests/update_unit/tb_update_unit.sv" \
  "$root/rtl/lane/gue_update_unit.sv" \
  "$root/rtl/common/gue_icg.sv" \
  "$out/lvt_cells.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vtb_update_unit" +vectors="$root/tests/cases/update_unit/directed.vec" +gap=50 | tee "$out/directed.log"
"$out/obj/Vtb_update_unit" +vectors="$out/random.vec" +verilator+seed+"$seed" | tee "$out/random.log"
