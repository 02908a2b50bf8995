#!/usr/bin/env bash
# Pilot unit: lint, vectors, Verilator build and run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/pilot}/pilot
mkdir -p "$build"

rtl=(
  "$root/rtl/irc_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$root/rtl/irc_pilot_recip.sv"
  "$root/rtl/irc_pilot_norm.sv"
  "$root/rtl/irc_pilot_mac.sv"
  "$root/rtl/irc_pilot.sv"
)

verilator --lint-only -Wall "$root/tb/unit/pilot_average.vlt" "${rtl[@]}" --top-module irc_pilot

python3 "$root/tests/unit/gen_pilot_vectors.py" pilot "$build/vectors" --seed "${SEED:-1}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH -Mdir "$build/obj" \
  --top-module irc_pilot_tb "${rtl[@]}" "$root/tb/unit/irc_pilot_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/obj/Virc_pilot_tb" +vectors="$build/vectors" +verilator+seed+"${SEED:-1}" | tee "$build/run.log"
grep -q "^pilot: [0-9]* passed, 0 failed$" "$build/run.log"
