`verilator_config
// Kit models and the clock-gate cell model are outside the lint
lint_off -file "*RM_IHPSG13_*"
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"
lint_off -rule UNUSEDPARAM -file "*irc_pkg.sv"
