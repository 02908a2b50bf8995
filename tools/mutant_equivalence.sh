#!/bin/bash
# Proves a mutated copy of the RTL equal to the original with eqcheck
set -uo pipefail

folder=$1
shift
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank_macro=RM_IHPSG13_1P_256x32_c2_bm_bist
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Unit that holds each mutation
unit_of() {
  case $1 in
    100|1.1-98|control) echo irc_ingest ;;
    26|26-through|101|103|1.1-99|1.1-101) echo irc_demap ;;
    1.1-109) echo irc_solver ;;
    *) return 1 ;;
  esac
}

# One proof in its own folder: the original's reference against the mutant's synthesis
prove_one() {
  local name=$1 top=$2 macros=$3 work=$4

  # eqcheck refuses paths through links and inputs in its own folder
  rm -rf "$work"
  mkdir -p "$work/original" "$work/mutant" "$work/in"
  cd "$work"
  for file in "${files[@]}"; do
    mkdir -p "original/$(dirname "$file")" "mutant/$(dirname "$file")"
    cp "$root/$file" "original/$file"
    cp "$root/$file" "mutant/$file"
  done
  patch -s -p1 -d mutant < "$root/tools/mutants/$name.patch" > patch.log 2>&1 || { cat patch.log; return 4; }

  # Macros
  local lib_args=(--lib "$cell_lib") libs="'$cell_lib'" sources=() memory_args=()
  for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist $bank_macro; do
    if [ "$macros" = banks ] && [ "$macro" = $bank_macro ]; then
      sources+=("$kit/sg13g2_sram/verilog/$macro.v")
    else
      lib_args+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
      libs="$libs, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
    fi
  done
  if [ "$macros" = banks ]; then
    sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    memory_args=(--mem-max-bits 8192)
  fi

  # Clocks, resets and held inputs of the compared top
  local clocks resets held sdc
  if [ "$top" = narok_irc ]; then
    clocks="['clk_core', 'clk_fab']"
    resets="{rst_core_n: 0, rst_fab_n: 0}"
    held="{scan_en: 0, test_mode: 0}"
    sdc=$root/constraints/narok_irc.sdc
  else
    clocks="['clk']"
    resets="{rst_n: 0}"
    held="{scan_en: 0}"
    echo "create_clock -name clk -period 7.142 [get_ports clk]" > clock.sdc
    sdc=clock.sdc
  fi

  gatesyn ref --top "$top" "${lib_args[@]}" --threads "$threads" --findings in/ref.findings -o in/ref.v \
    "${files[@]/#/original/}" "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log; return 4; }
  touch in/ref.v.boxes
  gatesyn --top "$top" "${lib_args[@]}" --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --sdc "$sdc" \
    --sdc-dir /opt/signoff --same-polarity --threads "$threads" "${memory_args[@]}" --stages in/stages \
    -o in/net.v "${files[@]/#/mutant/}" "${sources[@]}" > synth.log 2>&1 || { tail -20 synth.log; return 4; }

  # An x in the reference may take any value only where the RTL leaves it open.
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
  fi

  # A mutant may clock registers where the original's gate is closed, so gates stand for enables
  # and glitches are not judged.
  cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
reset: $resets
reset_cycles: 2
constants: $held
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: off
clock_gates: as_enables
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

  # Only exit 0 is a proof: 1 is a difference, 2 no answer, higher a refusal.
  local status=0
  eqcheck --config job.yaml > run.log 2>&1 || status=$?
  grep -E 'Found difference for|Verdict' run.log | cut -c 1-300
  return $status
}

mkdir -p "$folder"
folder=$(realpath "$folder")
summary=$folder/summary.txt
: > "$summary"

# A copy that counts CRC errors by two must be found unequal, or no other verdict is believed.
status=0
(prove_one control irc_ingest pins "$folder/control") || status=$?
cd "$root"
if [ "$status" -ne 1 ]; then
  echo "control: ended with exit $status where a difference must be found" | tee -a "$summary"
  exit 5
fi
echo "control: difference found, as it must be" | tee -a "$summary"

# Entries MUTANT[:LEVEL[:MACROS]]
# LEVEL "unit" compares the unit that holds the mutation and "block" the top. MACROS "pins"
# compares every macro at its pins, and "banks" builds the four LLR banks from the kit's
# simulation model instead.
failed=0
for entry in "$@"; do
  IFS=: read -r name level macros <<< "$entry"
  level=${level:-unit}
  macros=${macros:-pins}
  if ! unit=$(unit_of "$name") || [ ! -f "tools/mutants/$name.patch" ] \
     || [[ ! $level =~ ^(unit|block)$ ]] || [[ ! $macros =~ ^(pins|banks)$ ]]; then
    echo "$entry: unknown mutant, level or macro view" | tee -a "$summary"
    failed=1
    continue
  fi
  top=$unit
  [ "$level" = block ] && top=narok_irc
  start=$(date +%s)
  status=0
  (prove_one "$name" "$top" "$macros" "$folder/$name-$level-$macros") || status=$?
  cd "$root"
  case $status in
    0) verdict="proved equal" ;;
    1) verdict="difference found" ;;
    2) verdict="no answer" ;;
    *) verdict="refused or failed" ;;
  esac
  echo "mutant $name, $top, macros at $macros: exit $status, $verdict, $(( $(date +%s) - start )) s" | tee -a "$summary"
  [ "$status" -eq 0 ] || failed=1
done
exit $failed
