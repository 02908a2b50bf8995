#!/usr/bin/env bash
# No control output unknown after reset, from an all-X start, on the RTL or on a netlist
set -euo pipefail

netlist=${1:-}
work=${2:-build/checks/four_state}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models=("$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

fail() {
  echo "FAIL  four-state: $*"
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
printf "%s\n" "${sram_models[@]}" tb/four_state/four_state_tb.sv >> "$files"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$files"

bash tools/four_state.sh "$work" "$files" "$mode" || { tail -25 "$work/sim.log"; fail "the simulation failed on $design (see $work/sim.log)"; }
grep "^FOUR STATE" "$work/sim.log"
grep -q "^FOUR STATE PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "pass  four-state: control outputs known after reset on $design"
