#!/bin/sh
# Combiner unit test at LANES = 2, 3 and 4
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/combine/unit}
seed=${SEED:-1}
mkdir -p "$build"

python3 "$root/tests/unit/gen_back_vectors.py" --seed "$seed" --combine "$build/combine.vec"

for lanes in 2 3 4; do
  dir=$build/combine_l$lanes
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-UNUSEDPARAM -Wno-LATCH \
    --top-module irc_combine_tb -GLANES=$lanes -GSEED=$seed \
    -GVECTORS="\"$build/combine.vec\"" \
    --Mdir "$dir" -o irc_combine_tb \
    "$root/rtl/irc_pkg.sv" "$root/rtl/irc_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
    "$root/rtl/irc_lane.sv" "$root/rtl/irc_combine.sv" "$root/tb/unit/irc_combine_tb.sv" \
    > "$dir.build.log" 2>&1 || { cat "$dir.build.log"; exit 1; }
  "$dir/irc_combine_tb" | tee "$dir.log"
  grep -q '^PASS' "$dir.log"
done
