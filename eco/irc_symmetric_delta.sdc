# The change's logic between the output registers' D nets and their D pins
create_clock -name clk_core -period 7.142

# The D nets settle late in the cycle on the stream path, so the change gets a short budget
set_input_delay 4.0 -clock clk_core [all_inputs]
set_output_delay 1.5 -clock clk_core [all_outputs]
