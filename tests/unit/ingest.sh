#!/usr/bin/env bash
# Ingest and configuration unit bench, built and run in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/ingest/unit}"
sram="${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

models=(
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
config="$root/tb/unit/ingest.vlt"
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "missing SRAM model $model" >&2
    exit 1
  fi
done

sources=(
  "$rtl/irc_pkg.sv"
  "$rtl/irc_reset_sync.sv"
  "$rtl/irc_clock_gate.sv"
  "$rtl/irc_sram_256x48.sv"
  "$rtl/irc_crc16.sv"
  "$rtl/irc_ingest_skid.sv"
  "$rtl/irc_event_queue.sv"
  "$rtl/irc_re_table.sv"
  "$rtl/irc_re_buffer.sv"
  "$rtl/irc_packet_parser.sv"
  "$rtl/irc_ingest.sv"
  "$rtl/irc_config.sv"
  "$root/tb/unit/irc_ingest_tb.sv"
)

mkdir -p "$build"

# Lint the units on their own; package constants serve other units too
lint_log="$build/lint.log"
: >"$lint_log"
for top in irc_ingest irc_config; do
  verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" "$config" \
    "${sources[@]:0:12}" "${models[@]}" >>"$lint_log" 2>&1 || true
done
if grep -E '^%(Warning|Error)' "$lint_log" | grep -v -E 'RM_IHPSG13|irc_pkg\.sv:.*UNUSEDPARAM|UNUSEDPARAM: .*irc_pkg\.sv|Exiting due to' | grep -q .; then
  grep -E '^%(Warning|Error)' "$lint_log" | grep -v -E 'RM_IHPSG13|irc_pkg\.sv:.*UNUSEDPARAM|UNUSEDPARAM: .*irc_pkg\.sv|Exiting due to' >&2
  echo "lint failed" >&2
  exit 1
fi

# Build and run the bench
verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module irc_ingest_tb --Mdir "$build/obj" -o irc_ingest_tb "$config" \
  "${sources[@]}" "${models[@]}" >"$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}
if grep -E '^%Warning' "$build/build.log" | grep -v 'RM_IHPSG13' | grep -q .; then
  grep -E '^%Warning' "$build/build.log" | grep -v 'RM_IHPSG13' >&2
  echo "bench build has warnings" >&2
  exit 1
fi

"$build/obj/irc_ingest_tb"
