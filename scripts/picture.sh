#!/bin/bash
# Layout picture of a placed DEF
set -eo pipefail
def=$(realpath "$1")
picture=$(realpath -m "${2:-$(dirname "$0")/../doc/layout.png}")
cd "$(dirname "$0")/.."
platform=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export LAYOUT_DEF=$def
export PICTURE=$picture
export LAYOUT_LEFS="$platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl
