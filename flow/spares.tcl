# Spare cell groups on a grid and in clusters, placed and fixed after global placement
# The flow sources hooks inside a procedure, so the names that the procedures below share are global
global plan spare_enable_leaves spare_block spare_micron spare_rows spare_row_ys spare_row_height spare_obstacles spare_scan_enable spare_clock spare_reset spare_list
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] units.tcl]

set db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_micron [$spare_block getDbUnitsPerMicron]

# Rows by height, each with its segments {x0 x1 orient site_x site_width}
set spare_rows [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] [$site getWidth]]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

# Keep-outs: hard blockages (the macros and their margins), the channels, and the fabric bands,
# which are sized to their own cells
set spare_obstacles {}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach group [$spare_block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  if {[$region getRegionType] eq "EXCLUSIVE" || [string match fabric_* [$group getName]]} {
    set box [lindex [$region getBoundaries] 0]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# A group's cells in rows of at most plan(spare_row_width), each tie cell ahead of the inputs it
# drives, at most plan(spare_tie_fanout) of them
proc group_cells {contents} {
  global plan
  set cells {}
  set counts [dict create]
  foreach {master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      dict set counts $master [expr {$number + 1}]
      lappend cells [list $master [string map {sg13g2_ ""} $master]_$number]
    }
  }
  set ordered {}
  set tie_inputs $plan(spare_tie_fanout)
  set ties 0
  foreach cell $cells {
    set inputs [llength [tied_inputs [lindex $cell 0]]]
    if {$inputs > 0 && $tie_inputs + $inputs > $plan(spare_tie_fanout)} {
      lappend ordered [list $plan(spare_tie) tie_$ties]
      incr ties
      set tie_inputs 0
    }
    incr tie_inputs $inputs
    lappend ordered $cell
  }
  return $ordered
}

# Inputs that a spare ties low; a spare flip-flop's clock, reset and scan pins join the design
proc tied_inputs {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
        && [$mterm getName] ni {CLK RESET_B SCD SCE} && ![string match *antenna* $master_name]} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc chunks {cells} {
  global plan spare_micron
  set limit [expr {round($plan(spare_row_width) * $spare_micron)}]
  set rows {}
  set row {}
  set width 0
  foreach cell $cells {
    set cell_width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
    if {$width > 0 && $width + $cell_width > $limit} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $cell
    incr width $cell_width
  }
  lappend rows $row
  return $rows
}

proc chunk_width {chunk} {
  set width 0
  foreach cell $chunk {
    incr width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
  }
  return $width
}

# Row segment that holds a chunk starting at x on row y, as {x0 orient}, or an empty list
proc segment_at {y x width} {
  global spare_rows
  if {![dict exists $spare_rows $y]} {
    return {}
  }
  foreach segment [dict get $spare_rows $y] {
    lassign $segment x0 x1 orient origin site
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    if {$start >= $x0 && $start + $width <= $x1} {
      return [list $start $orient]
    }
  }
  return {}
}

# The nearest free place for a group's rows around a point, within reach um
proc find_place {chunks x y reach} {
  global spare_row_ys spare_row_height spare_obstacles spare_micron
  set widest 0
  foreach chunk $chunks {
    set widest [expr {max($widest, [chunk_width $chunk])}]
  }
  set height [expr {[llength $chunks] * $spare_row_height}]
  set reach [expr {round($reach * $spare_micron)}]
  set step [expr {round(2 * $spare_micron)}]
  set candidates {}
  foreach row_y $spare_row_ys {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      lappend candidates [list [expr {abs($dx) + $dy}] $row_y [expr {$x - $widest / 2 + $dx}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - row_y start
    set index [lsearch -exact -integer $spare_row_ys $row_y]
    set places {}
    foreach chunk $chunks {
      set chunk_y [lindex $spare_row_ys $index]
      incr index
      set width [chunk_width $chunk]
      set segment [segment_at $chunk_y $start $width]
      if {$chunk_y eq "" || $segment eq "" || $chunk_y != $row_y + [llength $places] * $spare_row_height} {
        set places {}
        break
      }
      lassign $segment chunk_x orient
      if {[overlaps [list $chunk_x $chunk_y [expr {$chunk_x + $width}] [expr {$chunk_y + $spare_row_height}]] $spare_obstacles]} {
        set places {}
        break
      }
      lappend places [list $chunk_x $chunk_y $orient]
    }
    if {[llength $places] == [llength $chunks]} {
      return $places
    }
  }
  return {}
}

# Nets shared by every spare flip-flop
set spare_scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_clock [[$spare_block findBTerm clk_core] getNet]
set spare_reset [reset_net $spare_block]
foreach {name net} [list scan_en $spare_scan_enable clk_core $spare_clock "core reset" $spare_reset] {
  if {$net eq "NULL"} {
    utl::error FLW 980 "Spares: no $name net"
  }
}

# Leaves of the scan_en tree with room, by their loads' centre: a spare flip-flop joins the nearest
set spare_enable_leaves {}
foreach net [$spare_block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads > 0 && $loads < $plan(spare_tie_fanout)} {
    lappend spare_enable_leaves [list $net [expr {$x / $loads}] [expr {$y / $loads}] $loads]
  }
}

proc scan_enable_leaf {x y} {
  global spare_enable_leaves plan
  set best -1
  set best_distance 0
  set index 0
  foreach leaf $spare_enable_leaves {
    lassign $leaf net leaf_x leaf_y loads
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$loads < $plan(spare_tie_fanout) && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 984 "Spares: no scan_en leaf with room"
  }
  lset spare_enable_leaves $best 3 [expr {[lindex $spare_enable_leaves $best 3] + 1}]
  return [lindex $spare_enable_leaves $best 0]
}

# One group: cells placed and fixed, inputs tied low through the group's own tie cells
set spare_list {}
proc build_group {name contents x y reach} {
  global spare_block spare_micron spare_obstacles plan spare_scan_enable spare_clock spare_reset spare_list
  set cells [group_cells $contents]
  set chunks [chunks $cells]
  set places [find_place $chunks $x $y $reach]
  if {$places eq ""} {
    return 0
  }
  set tie_net ""
  set tie_nets {}
  foreach chunk $chunks place $places {
    lassign $place cell_x cell_y orient
    set chunk_x $cell_x
    foreach cell $chunk {
      lassign $cell master_name suffix
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master "spare_${name}_$suffix"]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      lappend spare_list [list [$inst getName] $master_name $cell_x $cell_y $orient]
      incr cell_x [$master getWidth]
      if {$master_name eq $plan(spare_tie)} {
        set tie_net [odb::dbNet_create $spare_block "spare_${name}_low_[lindex [split $suffix _] end]"]
        [$inst findITerm L_LO] connect $tie_net
        lappend tie_nets $tie_net
      }
      foreach pin [tied_inputs $master_name] {
        [$inst findITerm $pin] connect $tie_net
      }
      if {[$inst findITerm SCE] ne "NULL"} {
        [$inst findITerm SCE] connect [scan_enable_leaf $cell_x $cell_y]
        [$inst findITerm CLK] connect $spare_clock
        [$inst findITerm RESET_B] connect $spare_reset
      } else {
        $inst setDoNotTouch 1
      }
    }
    lappend spare_obstacles [list [expr {$chunk_x - 2 * $spare_micron}] $cell_y [expr {$cell_x + 2 * $spare_micron}] [expr {$cell_y + [$master getHeight]}]]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return 1
}

proc registers_centre {patterns excluded} {
  global spare_block
  set x 0
  set y 0
  set count 0
  foreach inst [$spare_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set wanted 0
      }
    }
    if {$wanted} {
      lassign [$inst getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 981 "Spares: no registers match $patterns"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# Clusters first, on a ring round their registers' centre, so that the grid makes room for them
set grid_cells $plan(spare_grid_cells)
set cluster_cells [concat $plan(spare_grid_cells) $plan(spare_cluster_cells)]
foreach {cluster count patterns excluded reach} $plan(spare_clusters) {
  lassign [registers_centre $patterns $excluded] centre_x centre_y registers
  set radius [expr {0.5 * $reach * $spare_micron}]
  set built 0
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2 * 3.14159265 * $index / $count}]
    set x [expr {round($centre_x + $radius * cos($angle))}]
    set y [expr {round($centre_y + $radius * sin($angle))}]
    incr built [build_group $cluster$index $cluster_cells $x $y $reach]
  }
  if {$built != $count} {
    utl::error FLW 982 "Spares: $built of $count groups of cluster $cluster placed within $reach um"
  }
  puts [format "Spares: cluster %s, %d groups round %d registers at (%.1f, %.1f) um" $cluster $count $registers \
    [expr {$centre_x / double($spare_micron)}] [expr {$centre_y / double($spare_micron)}]]
}

# Grid: a group at each grid point that has free rows within half a pitch
set core [$spare_block getCoreArea]
set pitch [expr {round($plan(spare_pitch) * $spare_micron)}]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set grid_groups 0
set skipped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format g%02d%02d $row $column]
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    if {[build_group $name $grid_cells $x $y [expr {$plan(spare_pitch) / 2}]]} {
      incr grid_groups
    } else {
      incr skipped
    }
  }
}
puts "Spares: $grid_groups grid groups at a $plan(spare_pitch) um pitch, $skipped grid points without free rows"

# Spares inside a unit fence join it, so that the fence's own checks count them
foreach group [$spare_block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || [$region getRegionType] eq "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach entry $spare_list {
    set inst [$spare_block findInst [lindex $entry 0]]
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] && [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
    }
  }
}

# Supply pins of the new cells, by the grid's own connection rules
global_connect

# The list taken at insertion, against which every later stage is compared
set list_file [file join $::env(RESULTS_DIR) spares.tsv]
set channel [open $list_file w]
puts $channel "# name\tmaster\tx\ty\torient"
set area 0.0
foreach entry $spare_list {
  lassign $entry name master_name
  set inst [$spare_block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [join [list $name $master_name $x $y [$inst getOrient]] \t]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($spare_micron * $spare_micron)}]
}
close $channel
puts [format "Spares: %d cells, %.0f um2, listed in %s" [llength $spare_list] $area $list_file]
