# Clock leaves that the channels drew away from their registers
source [file join [file dirname [info script]] channels.tcl]
puts "Channels: [leaves_out_of_channels] clock leaves moved back to their registers"
detailed_placement

# Port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
