# Stepping B's added logic, timed as a part of the clk_core domain
create_clock -name clk_core -period 7.142 [get_ports clk]

# The inputs are register outputs of the routed layout. The diagonal feeds the load stage's
# exponent search and shifter, which need about 2.6 ns behind it on stepping A's layout. The
# added logic is synthesized for about 2.1 ns, which leaves a nanosecond for its wires, since
# its cells go into the free sites of a crowded region.
set_input_delay 0.8 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 4.0 -clock clk_core [all_outputs]
