#!/usr/bin/env bash
# Every clock gate enable 0 or 1 from the first clock edge after the core reset, on the RTL or on a netlist
set -euo pipefail

netlist=${1:-}
work=${2:-build/checks/gate_enables}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models=("$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

fail() {
  echo "FAIL  gate enables: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
files=$work/files.f

# The design as RTL, or as a netlist of kit cells
if [[ -z $netlist ]]; then
  design=RTL
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$files" || fail "design.json not read"
  sed -i '1i tb/models/sg13g2_slgcp_1.v' "$files"
  mode=rtl
else
  design=$netlist
  printf "%s\n" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$netlist" > "$files"
  mode=gates
fi

# Gates and their monitor
bash scripts/gate_list.sh "$netlist" "$work/gates.txt" || fail "no clock gates listed on $design"
python3 -B scripts/clock_gates.py monitor enables "$work/gates.txt" "$work/gate_enables_monitor.sv" --root four_state_tb.dut \
  || fail "monitor not written"
printf "%s\n" "${sram_models[@]}" tb/four_state/four_state_tb.sv "$work/gate_enables_monitor.sv" >> "$files"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$files"

# The locked four-state bench and the monitor as a second top
bash tools/four_state.sh "$work" "$files" "$mode" gate_enables_monitor \
  || { tail -25 "$work/sim.log"; fail "the simulation failed on $design (see $work/sim.log)"; }
grep "^FOUR STATE\|^GATE ENABLE" "$work/sim.log" || true
grep -q "^FOUR STATE PASS" "$work/sim.log" || fail "the four-state bench did not pass on $design"
grep -q "^GATE ENABLE UNKNOWN\|^GATE ENABLES FAIL" "$work/sim.log" && fail "unknown clock gate enables on $design"
grep -q "^GATE ENABLES PASS: $(wc -l < "$work/gates.txt") gates" "$work/sim.log" || fail "no pass line for every gate in $work/sim.log"
echo "pass  gate enables: $(wc -l < "$work/gates.txt") clock gate enables known after reset on $design"
