#!/usr/bin/env bash
# Build the top-level testbench once and run every case, or only the cases named as arguments
set -u
cd "$(dirname "$0")/.."
work=${BENCH_BUILD:-build/bench}
mkdir -p "$work"

# One run per case, seed fixed per run
runs=(
  "+test=workload +seed=1"
  "+test=qpsk_stalls +seed=2"
  "+test=packets +seed=3"
  "+test=truncate +seed=4"
  "+test=groups +seed=5"
  "+test=codeword +seed=6"
  "+test=banks +seed=7"
  "+test=reset_core +seed=8"
  "+test=reset_fab +seed=9"
  "+test=reset_both +seed=10"
  "+test=gate_idle +seed=11"
  "+test=backpressure +seed=12"
)

# Cases outside the sign-off runs, written by model/gen_extra_cases.py
if [ -n "${BENCH_EXTRA:-}" ]; then
  runs=(
    "+test=drop_stall +seed=1"
  )
fi
if [ $# -gt 0 ]; then
  picked=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case " $run " in *" +test=$name "*) picked+=("$run") ;; esac
    done
  done
  runs=("${picked[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no case to run"
  exit 1
fi
period_ns=7.142

# Sources
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t incs < <(python3 -c 'import json; print("\n".join("-I" + d for d in (json.load(open("design.json")).get("inc") or [])))')
else
  # Packages ahead of the modules that import them
  rtl=(rtl/irc_pkg.sv)
  for file in rtl/*_pkg.sv; do
    [ "$file" = rtl/irc_pkg.sv ] || rtl+=("$file")
  done
  for file in rtl/*.sv; do
    case "$file" in *_pkg.sv) ;; *) rtl+=("$file") ;; esac
  done
  incs=()
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)

# Build
echo "building the testbench in $work"
rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --build-jobs 4 -DFUNCTIONAL --top-module narok_irc_tb -Mdir "$work/obj" \
    "${incs[@]}" "${rtl[@]}" "${models[@]}" tb/narok_irc_tb.sv >"$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "build failed, see $work/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs, four at a time
logs=()
for run in "${runs[@]}"; do
  log=$work/$(echo "$run" | tr -d '+' | tr ' ' ',').log
  logs+=("$log")
  rm -f "$log" "$log.status"
  (
    timeout 120 "$work/obj/Vnarok_irc_tb" $run "+period_ns=$period_ns" >"$log" 2>&1
    echo $? >"$log.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
done
wait

# Verdicts
passed=0
failed=0
for log in "${logs[@]}"; do
  name=$(basename "$log" .log)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep -m 1 '^FIGURE' "$log")
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name${figure:+ ($figure)}"
  else
    failed=$((failed + 1))
    echo "FAIL $name, exit status $status (see $log)"
    grep -m 4 '^ERROR\|^MISMATCH\|%Error' "$log" | sed 's/^/    /'
    grep '^SUMMARY' "$log" | tail -n 1 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
