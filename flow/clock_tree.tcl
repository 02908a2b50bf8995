# Clock tree set-up: SRAM clock pins early, the channels open to the tree and to repair, and the
# unit fences open to the tree
global plan
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] channels.tcl]

# SRAM clock pins are clocked ahead of the registers, since their inputs have over 5 ns of slack
# and their read data only about 1.3 ns. The tree builds this latency as skew and then drops it.
set sram_clocks [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "name == A_CLK"]
set_clock_latency [expr {-$plan(sram_clock_lead)}] $sram_clocks
puts "Clock tree: [llength $sram_clocks] SRAM clock pins set $plan(sram_clock_lead) ns ahead"

open_channels
open_fences
