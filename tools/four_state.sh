#!/usr/bin/env bash
# Four-state simulation of tb/four_state/four_state_tb.sv in poppy, with any further tops after the mode
set -euo pipefail

work=$1
files=$2
threads=${THREADS:-4}
options=(--top four_state_tb --seed "${SEED:-1}" --threads 1 --build-threads "$threads" --timescale 1ns/1ps -DFUNCTIONAL)

# Kit cell models run without their specify blocks, so the netlist has no delays
if [[ ${3:-} == gates ]]; then
  options+=(-nospecify)
fi
for top in "${@:4}"; do
  options+=(--top "$top")
done

command -v poppy > /dev/null || { echo "FAIL  four-state: poppy not installed"; exit 1; }
poppy --version > "$work/simulator.txt"
poppy sim -f "$files" "${options[@]}" > "$work/sim.log" 2>&1
