# Timing view of one corner and the LEF abstract, from the final database and that corner's parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_db $::env(VIEW_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Constraints without port drivers, which would count into every arc of the view: the block's SDC in
# its views mode, or a plain SDC written for that mode, which ignores these two variables
set ::SIGNOFF_MODE views
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$corner.lib
if {![file exists $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef
}
