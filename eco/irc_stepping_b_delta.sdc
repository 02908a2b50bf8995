# Stepping B's added logic, timed as a part of the clk_core domain
create_clock -name clk_core -period 7.142 [get_ports clk]

# The inputs are register outputs of the routed layout. The diagonal feeds the load stage's
# shifter, which needs about 2.6 ns behind it on stepping A's layout, so the added logic gets
# about 3.1 ns.
set_input_delay 0.8 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 3.0 -clock clk_core [all_outputs]
