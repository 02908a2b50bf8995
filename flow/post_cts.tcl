# Unit fences back, and clock leaves that the channels drew away from their registers
source [file join [file dirname [info script]] channels.tcl]
close_fences
puts "Regions: [buffers_into_regions] clock buffers joined the region of their loads"
puts "Channels: [leaves_out_of_channels] clock leaves moved back to their registers"
puts "Channels: [buffers_to_macro_pins] SRAM output buffers moved back to their pins"
detailed_placement

source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] spare_leaves.tcl]

# Roots of gated trees next to their gate
# The builder puts a gated tree's root at the middle of the gate's sinks. One RE buffer gate then
# drove 243 um of wire to its root at 0.292 ns at slow, over the clock-path limit of 0.25 ns, since
# the gate cell is weak. A root that far moves next to its gate, so that its buffer drives the wire.
global plan
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {double(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / $micron}]
  if {$distance > $plan(gate_root_reach)} {
    $root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    puts [format "Clock gates: %s moved %.1f um to %s" [$root getName] $distance [$gate getName]]
  }
}

# Drive into the tree's root
# The builder puts the root buffer at the middle of the sinks, about 1.2 mm east of the clk_core
# pin, and the port's own driver then reached it at 0.2502 ns at slow, over the clock-path limit
# of 0.25 ns. A strong buffer next to the pin drives that wire instead.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry_x [expr {[[$block getCoreArea] xMin] / double($micron) + 20.0}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
set entry [insert_buffer -buffer_cell $plan(clock_entry_cell) -net [get_nets clk_core] \
  -location [list $entry_x $entry_y] -buffer_name clk_core_entry -net_name clk_core_entry]
set entry_net [get_nets -of_objects [get_pins -of_objects $entry -filter "direction == output"]]
[$block findNet [get_full_name $entry_net]] setSigType CLOCK
puts [format "Clock entry: %s at (%.1f, %.1f) um drives the tree's root" [get_full_name $entry] $entry_x $entry_y]
detailed_placement

# Port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
