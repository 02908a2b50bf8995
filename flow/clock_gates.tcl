# Bank clock gates to the middle of their registers, before the legalizer and the clock tree
global plan
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Each gate's sinks are the clock pins on its output net: registers, SRAMs and lower gates
set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  set groups [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
      dict incr groups [[$iterm getInst] getGroup]
    }
  }
  if {$count == 0 || $count > $plan(bank_gate_sinks)} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [[$inst findITerm GCLK] getAvgXY] - gate_x gate_y
  set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $micron}]
  lappend moves [list $distance $count [$inst getName]]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]

  # A gate whose registers lie mostly in one region joins it, or the legalizer would push it to
  # the region's edge, up to 260 um from its first tree buffer (the solver's gate)
  dict for {group members} $groups {
    if {$group ne "NULL" && 2 * $members > $count && [$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
  }
}

# Sorted by how far each gate stood from its registers
set moves [lsort -real -decreasing -index 0 $moves]
set total 0.0
foreach move $moves {
  set total [expr {$total + [lindex $move 0]}]
}
if {[llength $moves] == 0} {
  puts "Clock gates: none drives $plan(bank_gate_sinks) sinks or fewer"
} else {
  puts [format "Clock gates: %d moved to their sinks, %.1f um on average, the farthest %.1f um" \
    [llength $moves] [expr {$total / [llength $moves]}] [lindex $moves 0 0]]
}
foreach move [lrange $moves 0 9] {
  puts [format "Clock gates: %-60s %4d sinks, %7.1f um" [lindex $move 2] [lindex $move 1] [lindex $move 0]]
}
