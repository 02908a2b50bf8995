#!/bin/bash
# Proves a netlist of the layout flow equal to the RTL with eqcheck
set -euo pipefail

folder=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder"
work=$(realpath "$folder")
mkdir -p "$work/in"
cd "$work"

lib_args=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
done
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done

# Reference
# Scan outputs are tied low in the RTL and driven by the chains in the layout, so both sides lose them.
gatesyn ref --top "$EQ_DESIGN" "${lib_args[@]}" --remove-port scan_out --threads "$EQ_THREADS" \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# Netlist without scan_out
python3 - "$netlist" in/net.v "$EQ_DESIGN" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
head_end = body.index(";")
head = re.sub(r",\s*scan_out\b", "", body[:head_end])
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body[head_end:])
if count != 1:
    sys.exit(f"{source}: no single scan_out declaration in module {top}")
open(target, "w").write(text[:start] + head + rest + text[end:])
PY

cp -r "$stages" in/stages

# An x in the reference may take any value only where the RTL leaves it open.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
fi

libs=$(printf "'%s', " $EQ_LIBS)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_DESIGN'
verilog_design2_top: '$EQ_DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fab']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log
JOB

# Only a proof passes: 1 is a difference, 2 no answer, higher a refusal.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "eqcheck exit $status (golden_x $golden_x)"
exit $status
