# Spare cells of a layout against the list taken at their insertion: names, cells, places, and held
# Environment: SPARE_LIST (the insertion's spares.tsv), SPARE_LAYOUT (.odb), SPARE_FLOPS_HELD (1 once
# the tree is built)
proc fail {message} {
  puts "FAIL  spares: $message"
  exit 1
}

foreach name {SPARE_LIST SPARE_LAYOUT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name not given or not found"
  }
}
read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set flops_held [expr {[info exists ::env(SPARE_FLOPS_HELD)] && $::env(SPARE_FLOPS_HELD) eq "1"}]

set listed [dict create]
set channel [open $::env(SPARE_LIST)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    fail "unreadable line '$line' in $::env(SPARE_LIST)"
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {[dict size $listed] == 0} {
  fail "no spare in $::env(SPARE_LIST)"
}

set faults {}
dict for {name entry} $listed {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set now [list [[$inst getMaster] getName] $inst_x $inst_y [$inst getOrient]]
  if {$now ne $entry} {
    lappend faults "$name is $now, inserted as $entry"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch] && ($flops_held || [$inst findITerm CLK] eq "NULL")} {
    lappend faults "$name is not held (dont_touch)"
  }
}

# No spare added under the spares' names, and no tie cell over its fanout
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $listed $name]} {
    lappend faults "$name is not on the list"
  }
  set output [$inst findITerm L_LO]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    incr ties
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    if {$loads > 8} {
      lappend faults "$name drives $loads inputs"
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "FAIL  spares: $fault"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] spares differ from the list in [file tail $::env(SPARE_LAYOUT)]"
}
puts "Spares: [file tail $::env(SPARE_LAYOUT)]: [dict size $listed] spares as inserted, $ties tie cells within their fanout"
