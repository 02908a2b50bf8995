# Channels closed again once global routing has placed its repairs
source [file join [file dirname [info script]] channels.tcl]

# Hold into the SRAMs
# The hold repair's margin covers the logic, but sign-off read the SRAM input pins at least 0.12 ns
# below this estimate (an RE buffer's A_BM pins at -0.027 ns at slow, the run record of the spare
# cells), and they have over 2 ns of setup slack, so the pins under the plan's margin get a delay
# cell each, one cell for the pins of a net.
global plan
source [file join [file dirname [info script]] plan.tcl]
estimate_parasitics -global_routing
set short_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $plan(sram_hold_margin)} {
    dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set index 0
dict for {net pins} $short_pins {
  set cell [insert_buffer -buffer_cell $plan(sram_hold_cell) -load_pins [get_pins $pins] \
    -buffer_name sram_hold_$index -net_name sram_hold_net_$index]
  # Held, so that the slew repair below buffers behind the cell instead of swapping it for a buffer
  set_dont_touch $cell
  incr index
}
puts "SRAM hold: [llength [concat {*}[dict values $short_pins]]] pins under $plan(sram_hold_margin) ns on $index nets, a delay cell each"

# SRAM inputs
# Timing repair after global routing can leave a long net into an SRAM input, where extraction
# then reads up to 15% more slew than the estimate, so slew is repaired once more with a wider
# margin, also behind the delay cells above, which drive weakly. The pass also buffers the nets
# over the fanout limit that the earlier repair left.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

close_channels
