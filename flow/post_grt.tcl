# Channels closed again once global routing has placed its repairs
source [file join [file dirname [info script]] channels.tcl]

# Hold into the SRAMs
# The hold repair's margin covers the logic, but sign-off read the SRAM input pins at least 0.12 ns
# below this estimate (an RE buffer's A_BM pins at -0.027 ns at slow, the run record of the spare
# cells), and they have over 2 ns of setup slack, so the pins under the plan's margin get a delay
# cell each, one cell for the pins of a net.
global plan
source [file join [file dirname [info script]] plan.tcl]

proc sram_hold_cells {} {
  global plan
  estimate_parasitics -global_routing
  set short_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $plan(sram_hold_margin)} {
      dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  dict for {net pins} $short_pins {
    set index $::sram_hold_index
    set cell [insert_buffer -buffer_cell $plan(sram_hold_cell) -load_pins [get_pins $pins] \
      -buffer_name sram_hold_$index -net_name sram_hold_net_$index]
    # Held, so that the slew repair below buffers behind the cell instead of swapping it for a buffer
    set_dont_touch $cell
    incr ::sram_hold_index
  }
  puts "SRAM hold: [llength [concat {*}[dict values $short_pins]]] pins under $plan(sram_hold_margin) ns on [dict size $short_pins] nets, a delay cell each"
  return [dict size $short_pins]
}

# SRAM inputs
# Timing repair after global routing can leave a long net into an SRAM input, where extraction
# then reads up to 15% more slew than the estimate, so slew is repaired once more with a wider
# margin, also behind the delay cells, which drive weakly. The pass also buffers the nets over the
# fanout limit that the earlier repair left. It can upsize a driver in front of an SRAM pin and
# take its hold away (A_DIN[31] of an LLR bank got no cell and read 0.063 ns once this hook had
# ended), so hold is checked once more after it.
proc sram_slew_repair {} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

set ::sram_hold_index 0
sram_hold_cells
sram_slew_repair
if {[sram_hold_cells] > 0} {
  sram_slew_repair
}

close_channels
