#!/bin/sh
# Demapper unit test with the kit's functional SRAM models
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/combine/unit}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
dir=$build/demap
mkdir -p "$build"

python3 "$root/tests/unit/gen_back_vectors.py" --seed "$seed" --demap "$build/demap.vec" \
  --demap-drop "$build/demap_drop.vec"

demap=${DEMAP_RTL:-$root/rtl/irc_demap.sv}
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-UNUSEDPARAM -Wno-LATCH -DFUNCTIONAL \
  --top-module irc_demap_tb -GSEED=$seed -GVECTORS="\"$build/demap.vec\"" \
  --Mdir "$dir" -o irc_demap_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/irc_pkg.sv" "$root/rtl/irc_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$root/rtl/irc_sram_256x32.sv" "$root/rtl/irc_llr_calc.sv" "$root/rtl/irc_llr_banks.sv" \
  "$root/rtl/irc_output_skid.sv" "$demap" "$root/tb/unit/irc_demap_tb.sv" \
  > "$dir.build.log" 2>&1 || { cat "$dir.build.log"; exit 1; }
"$dir/irc_demap_tb" | tee "$dir.log"
grep -q '^PASS' "$dir.log"

# A subframe dropped between two complete ones, its successor's REs offered early
for low in 60 30; do
  "$dir/irc_demap_tb" +drop="$build/demap_drop.vec" +low=$low | tee "$dir.drop$low.log"
  grep -q '^PASS' "$dir.drop$low.log"
done
