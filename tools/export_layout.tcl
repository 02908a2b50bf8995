# laypnr database as DEF and Verilog, for OpenROAD and the equivalence check
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
