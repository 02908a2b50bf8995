# Unit fences back, and clock leaves that the channels drew away from their registers
source [file join [file dirname [info script]] channels.tcl]
close_fences
puts "Regions: [buffers_into_regions] clock buffers joined the region of their loads"
puts "Channels: [leaves_out_of_channels] clock leaves moved back to their registers"
puts "Channels: [buffers_to_macro_pins] SRAM output buffers moved back to their pins"
detailed_placement

source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] spare_leaves.tcl]

# Port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
