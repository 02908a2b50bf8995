#!/usr/bin/env bash
# Every clock gate of the RTL (elaborated) or of a flat netlist, one line each: name, enable, gated clock
set -euo pipefail

netlist=$1
list=$2
work=$(dirname "$list")
mkdir -p "$work"

if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || { echo "clock gates: $netlist not found"; exit 1; }
  python3 -B scripts/clock_gates.py netlist "$netlist" "$list"
  exit 0
fi

# Each instance keeps a module of its own, named after its path
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(tb/models/sg13g2_slgcp_1.v "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{256x48,64x64,256x32}_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "read_slang ${models[*]} ${rtl[*]} --top narok_irc -DFUNCTIONAL --keep-hierarchy
hierarchy -top narok_irc
tee -q -o $work/gate_cells.txt select -list t:irc_clock_gate\$*
tee -q -o $work/modules.txt ls" > /dev/null \
  || { tail -20 "$work/elaborate.log"; echo "clock gates: elaboration failed"; exit 1; }
python3 -B scripts/clock_gates.py rtl "$work/gate_cells.txt" "$work/modules.txt" "$list"
