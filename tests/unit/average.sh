#!/usr/bin/env bash
# Averager: lint, vectors, Verilator build and run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/pilot}/average
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=(
  "$root/rtl/irc_pkg.sv"
  "$root/rtl/irc_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$root/rtl/irc_sram_64x64.sv"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/rtl/irc_average_update.sv"
  "$root/rtl/irc_average.sv"
)

verilator --lint-only -Wall -DFUNCTIONAL "$root/tb/unit/pilot_average.vlt" "${rtl[@]}" --top-module irc_average

python3 "$root/tests/unit/gen_pilot_vectors.py" average "$build/vectors" --seed "${SEED:-1}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH -DFUNCTIONAL -Mdir "$build/obj" \
  --top-module irc_average_tb "${rtl[@]}" "$root/tb/unit/irc_average_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/obj/Virc_average_tb" +vectors="$build/vectors" +verilator+seed+"${SEED:-1}" | tee "$build/run.log"
grep -q "^average: [0-9]* passed, 0 failed$" "$build/run.log"
