# First global placement and the scan chains by location
# The flow places nothing before the pins when they are fixed already, so the chains get a first
# placement of their own
set pins_fixed 1
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    set pins_fixed 0
  }
}
if {$pins_fixed} {
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
}

source [file join [file dirname [info script]] scan_stitch.tcl]
