#!/bin/sh
# Solver unit bench: regenerate the ROM and vectors, build in Verilator, run
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/solver/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}

mkdir -p "$build"
python3 "$root/model/solver_program.py"
python3 "$root/tests/unit/gen_solver_vectors.py" --seed "$seed"

rtl="$root/rtl/irc_pkg.sv $root/rtl/irc_solver_rom_pkg.sv $root/rtl/irc_solver_csa.sv $root/rtl/irc_rsqrt_seed.sv
  $root/rtl/irc_solver_loop.sv $root/rtl/irc_solver.sv $root/rtl/irc_clock_gate.sv $root/rtl/irc_sram_64x64.sv"
models="$root/tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Lint the unit alone; the kit models and the package's shared constants are left out of -Wall
verilator --lint-only -Wall -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module irc_solver \
  $rtl $models 2>&1 | grep -v "^ " | grep "%Warning\|%Error" | grep -v "/ihp-sg13g2/\|sg13g2_slgcp_1\|%Error: Exiting due to" > "$build/lint.log" || true
if [ -s "$build/lint.log" ]; then
  cat "$build/lint.log"
  exit 1
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-LATCH \
  -DFUNCTIONAL --top-module irc_solver_tb --Mdir "$build" -o solver_tb \
  $rtl $models "$root/tb/unit/irc_solver_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/solver_tb" +vectors="$root/tests/cases/solver/vectors.txt" +verilator+seed+"$seed"
