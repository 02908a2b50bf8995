#!/bin/bash
# Stepping B's added cells, the room around them and the load stage's worst path, on a finished build
set -eo pipefail
build=$(realpath "${1:-$(dirname "$0")/../build}")
cd "$(dirname "$0")/.."
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
export STEPPING_A_DEF=$build/final/narok_irc.def
export STEPPING_B_DEF=$build/stepping_b/final/narok_irc.def
export STEPPING_A_NETLIST=$build/final/narok_irc.v
export STEPPING_B_NETLIST=$build/stepping_b/final/narok_irc.v
export STEPPING_A_SPEF=$build/signoff/narok_irc/parasitics/slow_1p08V_125C.spef
export STEPPING_B_SPEF=$build/signoff/narok_irc-b/parasitics/slow_1p08V_125C.spef
export SDC=constraints/narok_irc.sdc
export LAYOUT_LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $(for macro in $sram; do echo -n "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef "; done)"
# Liberty as sign-off reads it: the flow platform's views, the kit's where the platform has none
LAYOUT_LIBS=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in $sram; do
  lib=$platform/lib/${macro}_slow_1p08V_125C.lib
  [ -f "$lib" ] || lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  LAYOUT_LIBS="$LAYOUT_LIBS $lib"
done
export LAYOUT_LIBS
if [ -n "$2" ]; then
  export HEADROOM_CELLS=$(realpath -m "$2")
fi
openroad -no_init -no_splash -threads 2 -exit scripts/eco_headroom.tcl
