# Narok-IRC constraints for the layout flow and the func and shift sign-off modes

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {layout func shift views}} {
  error "narok_irc.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set fab_period 40.0
} else {
  set core_period 7.142
  set fab_period 10.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# Clock-path slew
# The tree's own limit, derived in the specification from the tree as built at the slow corner.
# Leaves are built for 0.1 ns, and the trunk's nets, up to about 200 um long, reach about 0.22 ns.
set_max_transition -clock_path 0.250 [get_clocks {clk_core clk_fab}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# The layout flow leaves scan_en and test_mode free, so that shift paths get hold repair at the functional periods.
if {$mode in {func views}} {
  # Functional operation never shifts
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation releases the core reset through the synchronizer
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # The tester holds scan_en high for the whole shift
  set_case_analysis 1 [get_ports scan_en]
  # Scan tests drive rst_core_n straight to the registers, past the synchronizer
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds the fabric reset released during shift, so the fabric stages only shift
  set_case_analysis 1 [get_ports rst_fab_n]
}

# Drivers and loads
set clock_ports [get_ports {clk_core clk_fab}]
set data_inputs [get_ports {rst_core_n rst_fab_n smp_* llr_ready fab_in_data[*] scan_en test_mode scan_in[*]}]
# The hand-off timing views leave drivers out, because a view would count them into every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fab_clock [at_mean_arrival clk_fab]

# Sample input
set sample_inputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay {*}$core_clock -max 2.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# LLR output
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_input_delay {*}$core_clock -max 3.6 [get_ports llr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_clock -max 3.2 $llr_outputs
set_output_delay {*}$core_clock -min 0.0 $llr_outputs

# Fabric pass-through
set_input_delay {*}$fab_clock -max 5.0 [get_ports {fab_in_data[*]}]
set_input_delay {*}$fab_clock -min 0.0 [get_ports {fab_in_data[*]}]
set_output_delay {*}$fab_clock -max 5.5 [get_ports {fab_out_data[*]}]
set_output_delay {*}$fab_clock -min 0.0 [get_ports {fab_out_data[*]}]

# Fabric reset
# rst_fab_n is released by the memory subsystem on clk_fab and clears both stages synchronously, so it takes the fabric bus's budget.
set_input_delay {*}$fab_clock -max 5.0 [get_ports rst_fab_n]
set_input_delay {*}$fab_clock -min 0.0 [get_ports rst_fab_n]

# Core reset
# rst_core_n is asserted asynchronously and released through irc_reset_sync, so it has no clock.
# Its bound is a quarter of the 40 ns test period, because in test mode it reaches every register
# past the synchronizer, and in functional mode only its assertion travels that far.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_core_n]
# The synchronizer takes care of release against clk_core, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# Scan
# Scan ports get 30% of their clock's period outside the block, the same share in every mode.
set scan_budget_core [expr {0.3 * $core_period}]
set scan_budget_fab [expr {0.3 * $fab_period}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_budget_core $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_input_delay {*}$fab_clock -max $scan_budget_fab [get_ports scan_in[8]]
set_input_delay {*}$fab_clock -min 0.0 [get_ports scan_in[8]]

set_output_delay {*}$core_clock -max $scan_budget_core $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$fab_clock -max $scan_budget_fab [get_ports scan_out[8]]
set_output_delay {*}$fab_clock -min 0.0 [get_ports scan_out[8]]

# Free scan enable in the layout flow
# scan_en also drives the fabric chain's multiplexers, so it gets a second budget on clk_fab.
# The sign-off modes hold it constant and never read these lines.
if {$mode eq "layout"} {
  set_input_delay {*}$fab_clock -max $scan_budget_fab -add_delay [get_ports scan_en]
  set_input_delay {*}$fab_clock -min 0.0 -add_delay [get_ports scan_en]
  # Each budget of scan_en holds for its own clock, and launch on one clock with capture on the other is no real path.
  set_false_path -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
  # As above, for the other pair
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
}
