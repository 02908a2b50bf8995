# Port pins on the edges that the data flow gives them
global plan
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# Bus bits in index order, or the scalar port itself
proc port_bits {block bus} {
  if {[$block findBTerm $bus] ne "NULL"} {
    return [list $bus]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] - base index] && $base eq $bus} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 901 "No port named $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_list {block buses} {
  set names {}
  foreach bus $buses {
    lappend names {*}[port_bits $block $bus]
  }
  return $names
}

# Side pins on Metal3, top to bottom from a centre, four tracks apart
proc place_side {names x centre} {
  set pitch 1.68
  set top [expr {$centre + $pitch * ([llength $names] - 1) / 2.0}]
  set top [expr {round($top / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $top] -force_to_die_boundary
    set top [expr {$top - $pitch}]
  }
}

# West: samples around the core clock, reset and test inputs
set west [port_list $block {smp_data}]
set west_upper [lrange $west 0 47]
set west_lower [lrange $west 48 end]
set west_middle [port_list $block {smp_valid smp_ready smp_tag clk_core rst_core_n scan_en test_mode scan_in}]
place_side [concat $west_upper $west_middle $west_lower] 0.0 [expr {$die_height / 2.0}]

# East: LLR stream and scan outputs
place_side [port_list $block {llr_valid llr_ready llr_tag llr_data scan_out}] $die_width [expr {$die_height / 2.0}]

# Fabric bus: bit i at the same x on both edges, even bits on Metal2 and odd ones on Metal4
lassign [fabric_corridor $block] corridor_west corridor_east
set fab_in [port_bits $block fab_in_data]
set fab_out [port_bits $block fab_out_data]
set span [expr {0.48 * ([llength $fab_in] - 1)}]
set start [expr {round(($corridor_west + $corridor_east - $span) / 2.0 / 0.96) * 0.96}]
foreach input $fab_in output $fab_out {
  regexp {\[(\d+)\]$} $input - bit
  set x [expr {$start + 0.48 * $bit}]
  set layer [expr {$bit % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $input -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $output -layer $layer -location [list $x 0.0] -force_to_die_boundary
}

# Fabric clock and reset beside the bus
place_pin -pin_name clk_fab -layer Metal2 -location [list [expr {$start - 4.8}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_fab_n -layer Metal2 -location [list [expr {$start - 9.6}] $die_height] -force_to_die_boundary

# Every port must have a pin by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "Port [$bterm getName] has no pin"
  }
}
