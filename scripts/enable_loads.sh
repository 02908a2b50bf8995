#!/usr/bin/env bash
# Loads of the ungated register groups on the workload run, for the clock-gating table
set -euo pipefail

work=${1:-build/enable_loads}
threads=${THREADS:-3}
mkdir -p "$work"

# Group, load enable and the clock that the group takes, under the design's top
cat > "$work/enables.txt" <<'LIST'
pilot RB count and words	u_pilot.enter_sum	u_pilot.gated_clk
pilot accumulator RB	u_pilot.pass_done	u_pilot.gated_clk
lanes and combiner output	u_combine.advance	u_combine.gated_clk
combiner issue position	u_combine.pos_take	u_combine.gated_clk
demapper stages	u_demap.u_calc.advance	u_demap.gated_clk
demapper input beats	u_demap.u_calc.in_fire	u_demap.gated_clk
configuration writes	u_config.reg_wr_en	clk_core
descriptor latch	u_config.desc_latch	clk_core
ingest stored REs	u_ingest.store	clk_core
ingest stored data REs	u_ingest.u_table.wr_en	clk_core
ingest RB 0 counts	u_ingest.g_rb[0].hit	clk_core
ingest CRC errors	u_ingest.parser_crc_error	clk_core
ingest dropped subframes	u_ingest.dropped	clk_core
ingest stray REs	u_ingest.stray	clk_core
input buffer pops	u_ingest.head_pop	clk_core
parser bytes	u_ingest.u_parser.byte_valid	clk_core
solver covariance reads	u_solver.cov_rd_valid	u_solver.gated_clk
output register loads	u_demap.u_skid.head_load	clk_core
LIST

# Monitor: edges of the group's clock with its enable at 1
python3 - "$work/enables.txt" "$work/enable_loads_monitor.sv" <<'MONITOR'
import sys

rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if line.strip()]
root = "narok_irc_tb.dut"
lines = ["`timescale 1ns / 1ps", "", "module enable_loads_monitor (input logic clk, input logic rst_n);",
         f"  longint loads [{len(rows)}];", "  longint cycles = 0;", "",
         "  always @(posedge clk) if (rst_n === 1'b1) cycles++;"]
for index, (_, enable, clock) in enumerate(rows):
    lines.append(f"  always @(posedge {root}.{clock}) if (rst_n === 1'b1 && {root}.{enable} === 1'b1) loads[{index}]++;")
lines += ["", "  final begin"]
for index, (name, _, _) in enumerate(rows):
    lines.append(f'    $display("ENABLE LOAD %0d %0d {name}", loads[{index}], cycles);')
lines += ["  end", "", "endmodule", "", "bind narok_irc enable_loads_monitor enable_loads (.clk(clk_core), .rst_n(rst_core_n));"]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
MONITOR

# The top-level testbench as the bench script builds it
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v)
rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --build-jobs "$threads" -DFUNCTIONAL --top-module narok_irc_tb -Mdir "$work/obj" \
  "${rtl[@]}" "${models[@]}" tb/narok_irc_tb.sv "$work/enable_loads_monitor.sv" > "$work/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/build.log"; echo "enable loads: build failed, see $work/build.log"; exit 1; }

timeout 300 "$work/obj/Vnarok_irc_tb" +test=workload +seed=1 +period_ns=7.142 > "$work/run.log" 2>&1 \
  || { tail -20 "$work/run.log"; echo "enable loads: the workload run failed"; exit 1; }
grep -q "^BENCH PASS" "$work/run.log" || { echo "enable loads: no BENCH PASS"; exit 1; }
[[ $(grep -c "^ENABLE LOAD " "$work/run.log") -eq $(grep -c . "$work/enables.txt") ]] \
  || { echo "enable loads: not every group reported"; exit 1; }

printf '%8s  %8s  %s\n' loads cycles group
grep "^ENABLE LOAD " "$work/run.log" | while read -r _ _ loads cycles name; do
  printf '%8d  %8d  %s\n' "$loads" "$cycles" "$name"
done
