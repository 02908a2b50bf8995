# gatesyn script for stepping B's added logic, with stepping A's libraries and cell choices

set top $::env(DELTA_TOP)
set out $::env(DELTA_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The same cells as stepping A's netlist, so that the layout swaps each flop for its scan twin
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n}

read_rtl -top $top $::env(DELTA_RTL)
read_sdc $::env(DELTA_SDC)

file mkdir $out
synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 5 > $out/checks.rpt
