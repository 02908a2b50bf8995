# gatesyn script for a metal-only change: its logic from the spare cells' kinds alone

set top $::env(DELTA_TOP)
set out $::env(DELTA_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Every cell barred but the kinds that the spare cluster holds
set_dont_use {sg13g2_*}
unset_dont_use $::env(DELTA_CELLS)

read_rtl -top $top $::env(DELTA_RTL)
read_sdc $::env(DELTA_SDC)

file mkdir $out
synthesize

write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 5 > $out/checks.rpt
