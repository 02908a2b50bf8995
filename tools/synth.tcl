# gatesyn script for narok_irc at the slow corner

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires of the process
# Without the technology LEF the estimate falls back on the library's wire-load model, which inflates IHP.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left out
# Only sg13g2_dfrbpq_1 stays as a flip-flop, so that the layout flow swaps each one for sg13g2_sdfrbpq_1.
# Latches, tri-state drivers, scan flops, delay cells and inferred clock gates have no place in the netlist.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers
# Keep every register under its RTL name and polarity, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fab_n}

# Units kept apart only for a count of cells by unit; layout takes the flat netlist
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
}

# Design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $out
synthesize -stages $out/stages

# Results
write_netlist $out/$top.synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
report_memories > $out/memories.rpt
