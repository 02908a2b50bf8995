#!/usr/bin/env bash
# Cycles in which each clock gate's enable is 1 on the workload run, as a table
set -euo pipefail

work=${1:-build/gate_loads}
run="+test=workload +seed=1"
period_ns=7.142
threads=${THREADS:-4}
mkdir -p "$work"

# Gates of the RTL and a monitor bound into the design's top
bash scripts/gate_list.sh "" "$work/gates.txt"
python3 -B scripts/clock_gates.py monitor loads "$work/gates.txt" "$work/gate_loads_monitor.sv" --root narok_irc_tb.dut

# The top-level testbench as the bench script builds it
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v)
rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --build-jobs "$threads" -DFUNCTIONAL --top-module narok_irc_tb -Mdir "$work/obj" \
  "${rtl[@]}" "${models[@]}" tb/narok_irc_tb.sv "$work/gate_loads_monitor.sv" > "$work/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/build.log"; echo "gate loads: build failed, see $work/build.log"; exit 1; }

# The workload run must pass for its activity to count
timeout 300 "$work/obj/Vnarok_irc_tb" $run "+period_ns=$period_ns" > "$work/run.log" 2>&1 \
  || { tail -20 "$work/run.log"; echo "gate loads: the workload run failed"; exit 1; }
grep -q "^BENCH PASS" "$work/run.log" || { grep "^ERROR\|^SUMMARY" "$work/run.log" | head; echo "gate loads: no BENCH PASS"; exit 1; }

# Table
python3 - "$work/run.log" "$(wc -l < "$work/gates.txt")" > "$work/gate_loads.txt" <<'TABLE'
import sys

rows = [line.split()[2:] for line in open(sys.argv[1]) if line.startswith("GATE LOAD ")]
if len(rows) != int(sys.argv[2]):
    sys.exit(f"gate loads: {len(rows)} gates reported, {sys.argv[2]} listed")
width = max(len("gate instance"), *(len(row[0]) for row in rows))
print(f"{'gate instance':<{width}}  {'enable-1 cycles':>15}  {'total cycles':>12}  {'percent':>7}  {'gated clock edges':>17}")
for name, enabled, edges, cycles in rows:
    percent = 100.0 * int(enabled) / int(cycles) if int(cycles) else 0.0
    print(f"{name:<{width}}  {int(enabled):>15}  {int(cycles):>12}  {percent:>7.1f}  {int(edges):>17}")
TABLE
grep "^SUMMARY [0-9]* cycles" "$work/run.log"
cat "$work/gate_loads.txt"
