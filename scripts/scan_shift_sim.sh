#!/usr/bin/env bash
# Shifts a walking one and random bits through every scan chain of a stitched netlist
set -euo pipefail

netlist=${1:-build/final/narok_irc.v}
work=${2:-build/checks/scan_shift}
threads=${THREADS:-4}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=("$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

fail() {
  echo "FAIL  scan shift: $*"
  exit 1
}

# Inputs and tools
for file in "$netlist" "$liberty" tb/scan/scan_shift_tb.sv tb/models/sg13g2_slgcp_1.v "${sram_models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Chains from the netlist
python3 scripts/scan_chains.py "$netlist" --liberty "$liberty" > "$work/chains.txt" || { cat "$work/chains.txt"; fail "chains not traced"; }
cat "$work/chains.txt"
lengths=$(awk '$1 == "chain" {print $4}' "$work/chains.txt" | paste -sd,)
inversions=$(awk '$1 == "chain" {print $6}' "$work/chains.txt" | paste -sd,)
[[ $(grep -c '^chain' "$work/chains.txt") == 9 ]] || fail "expected nine chains in $work/chains.txt"
printf "localparam int unsigned length [9] = '{%s};\nlocalparam bit invert [9] = '{%s};\n" "$lengths" "$inversions" > "$work/scan_chains.svh"

# Cell models from Liberty; the clock gate's latch is not in them, so it comes from its own model
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models not written (see $work/cells.log)"

# Build and run
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
  "$work/cells.v" tb/models/sg13g2_slgcp_1.v "${sram_models[@]}" "$netlist" tb/scan/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { grep -m 10 %Error "$work/build.log"; fail "the testbench did not build (see $work/build.log)"; }
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
  > "$work/run.log" 2>&1 || { tail -25 "$work/run.log"; fail "the simulation failed (see $work/run.log)"; }
tail -11 "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log" || fail "no pass line in $work/run.log"
echo "pass  scan shift through $(grep -c '^chain' "$work/chains.txt") chains of $netlist"
