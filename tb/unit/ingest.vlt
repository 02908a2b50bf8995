`verilator_config
// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"
