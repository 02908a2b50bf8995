# Steppings A1 and B1: the symmetric LLR range, built from the output-stage cluster's spare cells in a
# routed database. No cell is added, moved or resized: spare inputs leave their tie cells for the
# change's nets, and the routing stage that follows wires only the nets that this script lists.

source [file join [file dirname [info script]] .. plan.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Registers by RTL name
# Names in the database carry the register's cell type after a dollar sign and escaped brackets.
array set register {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set register([lindex [split $name \$] 0]) $inst
}

proc register_inst {name} {
  global register
  if {![info exists register($name)]} {
    utl::error FLW 990 "No register $name in the start database"
  }
  return $register($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Delta netlist
set channel [open $::env(ECO_DELTA)]
set text [read $channel]
close $channel
if {[regexp {\n\s*assign\s} $text]} {
  utl::error FLW 992 "The delta netlist has assign statements, which this script does not build"
}
set cells {}
foreach {- master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim [string map {\\ ""} $net]]
  }
  lappend cells [list $master [string map {\\ ""} $name] $connections]
}
puts "ECO: [llength $cells] cells in the delta netlist"

# Delta ports on the database: the output registers' D nets are its inputs, and bit 0 of each byte
# gets a new net at its D pin
set output_registers {}
array set port_net {}
for {set bit 0} {$bit < 32} {incr bit} {
  set inst [register_inst u_demap.u_skid.llr_data\[$bit\]]
  lappend output_registers $inst
  set port_net(data_next\[$bit\]) [pin_net $inst D]
}
for {set bit 0} {$bit < 2} {incr bit} {
  set inst [register_inst u_demap.u_skid.llr_tag\[$bit\]]
  lappend output_registers $inst
  set port_net(kind_next\[$bit\]) [pin_net $inst D]
}
set changed [dict create]
foreach name [array names port_net] {
  dict set changed [$port_net($name) getName] $port_net($name)
}
for {set byte 0} {$byte < 4} {incr byte} {
  set port_net(low_next\[$byte\]) [odb::dbNet_create $block "eco_symmetric_low\[$byte\]"]
}

# Spares of the output-stage cluster that no earlier change has used: every input still on a tie
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::plan(spare_tie)} {
      return 1
    }
  }
  return 0
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_out* [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tie_net [$iterm getNet]]} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Spares shut in by wiring
# A wire of another net on Metal1 or Metal2, or a via from them, over a spare's output can leave the
# router no way in without rerouting that net, which the change may not do. Such spares are not
# taken. Inputs need no check, because the tie net that reaches each one is rewired by the change.
set pin_boxes {}
set region {}
set own [dict create]
dict for {master spares} $free {
  foreach spare $spares {
    foreach iterm [$spare getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [$spare getName] [$iterm getNet] 1
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_boxes [list $spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$region eq ""} {
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $region x0 y0 x1 y1
        set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
}
set shut {}
if {$region ne ""} {
  lassign $region region_x0 region_y0 region_x1 region_y1
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 2} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$x1 <= $region_x0 || $x0 >= $region_x1 || $y1 <= $region_y0 || $y0 >= $region_y1} {
        continue
      }
      foreach entry $pin_boxes {
        lassign $entry spare px0 py0 px1 py1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1 && ![dict exists $own [$spare getName] $net]} {
          dict set shut [$spare getName] [$net getName]
        }
      }
    }
  }
}
dict for {master spares} $free {
  set open_spares {}
  foreach spare $spares {
    if {[dict exists $shut [$spare getName]]} {
      puts "ECO: [$spare getName] not taken, [dict get $shut [$spare getName]] is wired over a pin"
    } else {
      lappend open_spares $spare
    }
  }
  dict set free $master $open_spares
}

# Each delta cell, inputs first, to the nearest free spare of its kind from the middle of what it
# connects to that has a place already
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne "" && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# Groups for the change's chains
# Cells joined by a net between two of them form a chain (one byte's detector and its gate), and a
# chain is built inside one spare group, so that its weak gates drive short wires. Each chain takes
# the group nearest the middle of the pins that it connects to outside, a group at most once, by
# trying every assignment. A net that fans out to several cells, such as the word-kind term, joins
# nothing, and its driver takes the nearest free spare.
proc spare_group {spare} {
  regexp {^(spare_out[0-9]+)_} [$spare getName] - group
  return $group
}

array set net_ends {}
for {set byte 0} {$byte < 4} {incr byte} {
  set net_ends(low_next\[$byte\]) [list [centre [register_inst u_demap.u_skid.llr_data\[[expr {8 * $byte}]\]]]]
}

set net_cells [dict create]
foreach cell $cells {
  lassign $cell master name connections
  foreach net [lsort -unique [dict values $connections]] {
    if {![info exists port_net($net)] && ![info exists net_ends($net)]} {
      dict lappend net_cells $net $name
    }
  }
}
array set chain_of {}
foreach cell $cells {
  set chain_of([lindex $cell 1]) [lindex $cell 1]
}
proc chain_root {name} {
  global chain_of
  while {$chain_of($name) ne $name} {
    set name $chain_of($name)
  }
  return $name
}
dict for {net names} $net_cells {
  if {[llength $names] == 2} {
    set chain_of([chain_root [lindex $names 1]]) [chain_root [lindex $names 0]]
  }
}

set chains [dict create]
foreach cell $cells {
  lassign $cell master name connections
  dict lappend chains [chain_root $name] $cell
}

set group_free [dict create]
set group_points [dict create]
dict for {master spares} $free {
  foreach spare $spares {
    set group [spare_group $spare]
    dict set group_free $group $master [expr {[dict exists $group_free $group $master] ? [dict get $group_free $group $master] + 1 : 1}]
    dict lappend group_points $group [centre $spare]
  }
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / max(1, [llength $points])}] [expr {$y / max(1, [llength $points])}]]
}

set long_chains {}
set chain_cost [dict create]
dict for {root members} $chains {
  if {[llength $members] < 2} {
    continue
  }
  lappend long_chains $root
  set needs [dict create]
  set points {}
  foreach cell $members {
    lassign $cell master name connections
    dict incr needs $master
    foreach net [lsort -unique [dict values $connections]] {
      if {[info exists port_net($net)]} {
        set points [concat $points [net_points $port_net($net)]]
      }
      if {[info exists net_ends($net)]} {
        set points [concat $points $net_ends($net)]
      }
    }
  }
  lassign [middle $points] x y
  dict for {group counts} $group_free {
    set fits 1
    dict for {master count} $needs {
      if {![dict exists $counts $master] || [dict get $counts $master] < $count} {
        set fits 0
      }
    }
    if {$fits} {
      lassign [middle [dict get $group_points $group]] group_x group_y
      dict set chain_cost $root $group [expr {abs($group_x - $x) + abs($group_y - $y)}]
    }
  }
  if {![dict exists $chain_cost $root]} {
    utl::error FLW 989 "No spare group of the output-stage cluster holds the chain of [lindex $members 0 1]"
  }
}

proc best_assignment {chains taken} {
  global chain_cost
  if {[llength $chains] == 0} {
    return [list 0 {}]
  }
  set root [lindex $chains 0]
  set best ""
  dict for {group cost} [dict get $chain_cost $root] {
    if {$group in $taken} {
      continue
    }
    set rest [best_assignment [lrange $chains 1 end] [concat $taken [list $group]]]
    if {[lindex $rest 0] eq "none"} {
      continue
    }
    set total [expr {$cost + [lindex $rest 0]}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat [list $root $group] [lindex $rest 1]]]
    }
  }
  return [expr {$best eq "" ? [list none {}] : $best}]
}

lassign [best_assignment $long_chains {}] total assignment
if {$total eq "none"} {
  utl::error FLW 988 "The output-stage cluster has too few whole groups for the change's [llength $long_chains] chains"
}
array set cell_group {}
foreach {root group} $assignment {
  foreach cell [dict get $chains $root] {
    set cell_group([lindex $cell 1]) $group
  }
  puts "ECO: chain of [llength [dict get $chains $root]] cells from [lindex [dict get $chains $root] 0 1] in $group"
}

# Free spares that a cell may take: those of its chain's group, if it has one
proc candidates {name master} {
  global free cell_group
  set spares [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
  if {![info exists cell_group($name)]} {
    return $spares
  }
  set inside {}
  foreach spare $spares {
    if {[spare_group $spare] eq $cell_group($name)} {
      lappend inside $spare
    }
  }
  return $inside
}

set placed [dict create]
set pending $cells
set mapping {}
while {[llength $pending] > 0} {
  set next {}
  foreach cell $pending {
    lassign $cell master name connections
    set points {}
    set ready 1
    dict for {pin net} $connections {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[info exists port_net($net)]} {
        set points [concat $points [net_points $port_net($net)]]
      } elseif {[dict exists $placed $net]} {
        lappend points [dict get $placed $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend next $cell
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / max(1, [llength $points])}]
    set y [expr {$y / max(1, [llength $points])}]
    if {[llength [candidates $name $master]] == 0} {
      utl::error FLW 993 "No free $master left in the output-stage cluster for $name"
    }
    set best ""
    set best_distance 0
    foreach spare [candidates $name $master] {
      lassign [centre $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend mapping [list $name $master $best $connections]
    dict for {pin net} $connections {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set placed $net [centre $best]
      }
    }
  }
  if {[llength $next] == [llength $pending]} {
    utl::error FLW 994 "The delta netlist has cells whose inputs nothing drives"
  }
  set pending $next
}

# Refinement
# The first pass sees only where a cell's inputs come from. Each cell then moves, a few times over
# and inside its chain's group, to the free spare of its kind nearest the middle of everything it
# connects to, its loads and the output register that a new D net reaches included.
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  for {set index 0} {$index < [llength $mapping]} {incr index} {
    lassign [lindex $mapping $index] name master spare connections
    set points {}
    dict for {pin net} $connections {
      if {[info exists port_net($net)]} {
        set points [concat $points [net_points $port_net($net)]]
      }
      if {[info exists net_ends($net)]} {
        set points [concat $points $net_ends($net)]
      }
      foreach other $mapping {
        lassign $other other_name - other_spare other_connections
        if {$other_name ne $name && $net in [dict values $other_connections]} {
          lappend points [centre $other_spare]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / max(1, [llength $points])}]
    set y [expr {$y / max(1, [llength $points])}]
    set best $spare
    lassign [centre $spare] spare_x spare_y
    set best_distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    foreach candidate [candidates $name $master] {
      lassign [centre $candidate] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $spare} {
      dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $best] [list $spare]]
      lset mapping $index [list $name $master $best $connections]
      incr moved
    }
  }
  puts "ECO: refinement pass $pass moved $moved cells"
  if {$moved == 0} {
    break
  }
}

# Connections: a spare's input leaves its tie for the change's net, its output drives a new net
proc delta_net {name} {
  global port_net block
  if {[info exists port_net($name)]} {
    return $port_net($name)
  }
  set internal "eco_symmetric_n[string map {_ ""} $name]"
  set net [$block findNet $internal]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $internal]
  }
  return $net
}

foreach entry $mapping {
  lassign $entry name master spare connections
  $spare setDoNotTouch 0
  dict for {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set changed [$old getName] $old
      $iterm disconnect
    }
    set net [delta_net $net_name]
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  $spare setDoNotTouch 1
}

# Bit 0 of each byte takes its new D value
for {set byte 0} {$byte < 4} {incr byte} {
  set inst [register_inst u_demap.u_skid.llr_data\[[expr {8 * $byte}]\]]
  set d_pin [$inst findITerm D]
  $d_pin disconnect
  $d_pin connect $port_net(low_next\[$byte\])
  dict set changed [$port_net(low_next\[$byte\]) getName] $port_net(low_next\[$byte\])
}

# Tie nets stay held once their lifted inputs are gone
dict for {name net} $changed {
  if {[tie_net $net]} {
    $net setDoNotTouch 1
  }
}

# Every net whose pins changed loses its wiring, for the routing stage
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Mapping table: each spare used, its function in the change, and its distance from the nearest
# output register
set channel [open $::env(ECO_MAPPING) w]
puts $channel "delta cell\tspare\tcell\tfunction\tdistance from the output registers (um)"
foreach entry $mapping {
  lassign $entry name master spare connections
  set pins {}
  dict for {pin net_name} $connections {
    lappend pins "$pin=$net_name"
  }
  lassign [centre $spare] spare_x spare_y
  set nearest ""
  foreach inst $output_registers {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y) / $micron}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts $channel [join [list $name [$spare getName] $master [join $pins " "] [format %.1f $nearest]] \t]
}
close $channel

# Cluster cells left for a next change
set left {}
dict for {master spares} $free {
  lappend left "$master [llength $spares]"
}
puts "ECO: cluster cells left: [join [lsort $left] {, }]"

set channel [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel
puts "ECO: [llength $mapping] spares used, [dict size $changed] nets changed"

write_def $::env(ECO_DEF)
