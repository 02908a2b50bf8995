#!/bin/bash
# Proves one module, synthesized alone by synth.tcl, equal to its RTL with eqcheck
set -uo pipefail

folder=$1
top=$2
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
registers=${EQ_REGISTERS:-free}
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=("${files[@]/#/$root/}")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder"
work=$(realpath "$folder")
mkdir -p "$work/in" "$work/synth"
cd "$work"

# Parameters as the block sets them (EQ_DEFAULTS="LANES=2"): the module's defaults are changed
# in a copy that both sides read, because synth.tcl takes no parameters.
if [ -n "${EQ_DEFAULTS:-}" ]; then
  mkdir -p rtl
  for file in "${files[@]}"; do
    cp "$file" rtl/
  done
  files=("${files[@]/#$root\/rtl/$work/rtl}")
  source_file=$(grep -l "^module $top\b" rtl/*.sv)
  for setting in $EQ_DEFAULTS; do
    name=${setting%%=*}
    sed -i -E "s/(parameter[^=;]*\b$name\s*=\s*)[^,;) ]+/\1${setting#*=}/" "$source_file"
    grep -qE "parameter[^=;]*\b$name\s*=\s*${setting#*=}\b" "$source_file" || { echo "$top: no parameter $name"; exit 4; }
  done
  root_rtl=$work
else
  root_rtl=$root
fi

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# A patch in EQ_PATCH changes only the synthesized side, so that the proof can be seen to fail.
synth_files=("${files[@]}")
if [ -n "${EQ_PATCH:-}" ]; then
  mkdir -p changed
  for file in "${files[@]}"; do
    mkdir -p "changed/$(dirname "${file#$root_rtl/}")"
    cp "$file" "changed/${file#$root_rtl/}"
  done
  patch -s -p1 -d changed < "$root/$EQ_PATCH" > patch.log 2>&1 || { cat patch.log; exit 4; }
  synth_files=("${files[@]/#$root_rtl/$work/changed}")
fi

# Synthesis of the module alone, with the block's settings and one clock at the block's period
echo "create_clock -name clk -period 7.142 [get_ports clk]" > clock.sdc
DESIGN_TOP=$top SYNTH_DIR=$work/synth SYNTH_THREADS=$threads SYNTH_SDC=$work/clock.sdc \
  RTL_FILES="${synth_files[*]}" gatesyn "$root/tools/synth.tcl" > synth.log 2>&1 || { tail -20 synth.log; exit 4; }
grep -h "FLOW-040" synth.log || true
cp "synth/$top.synth.v" in/net.v
cp -r synth/stages in/stages

# Reference
gatesyn ref --top "$top" "${lib_args[@]}" --threads "$threads" --findings in/ref.findings -o in/ref.v \
  "${files[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 4; }

# An x in the reference may take any value only where the RTL leaves it open. Paired registers
# take no x at all.
golden_x=free
if [ "$registers" = free ] && grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
fi

# Free registers are compared at the ports from two cycles of reset, paired ones one to one.
claim="mode: replace
reset: {rst_n: 0}
reset_cycles: 2"
if [ "$registers" = paired ]; then
  claim="registers: paired"
fi

# Shift is left out, as in the block's proof.
constants="{}"
if grep -qE "^\s*input\b.*\bscan_en\b" in/net.v; then
  constants="{scan_en: 0}"
fi

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
$claim
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
control_rule: off
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof: 1 is a difference, 2 no answer, higher a refusal.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference" run.log | cut -c 1-400
echo "eqcheck exit $status ($top, registers $registers, golden_x $golden_x)"
exit $status
