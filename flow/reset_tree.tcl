# Core reset tree: the synchronizer's output built as buffers by region, kept from later repairs
global plan
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] units.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Root
set root [reset_net $block]
set driver [net_driver $root]
if {$driver eq "NULL"} {
  utl::error FLW 971 "The core reset net [$root getName] has no driver"
}

# Buffers that placement put on the net go, and their loads return to the root
set queue [list $root]
set sinks {}
set old_buffers {}
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set queue $next
}
set loads {}
foreach iterm $sinks {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
  lassign [$iterm getAvgXY] - x y
  lappend loads [list $x $y $iterm [[$iterm getInst] getGroup]]
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Reset tree: [$root getName] from [[$driver getInst] getName] has [llength $loads] loads"

# Points into clusters of at most size, by halving along the longer side. Each half gets a share
# of the points in proportion to the clusters it will hold, so that clusters come out full.
proc clusters {points size} {
  set count [llength $points]
  set wanted [expr {($count + $size - 1) / $size}]
  if {$wanted <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$wanted / 2}]
  set split [expr {min($first * $size, round(double($count) * $first / $wanted))}]
  return [concat [clusters [lrange $sorted 0 $split-1] $size] [clusters [lrange $sorted $split end] $size]]
}

# A buffer at the centre of its loads, on a net of its own; it joins the loads' region if they
# share one, because the legalizer keeps every other cell out of a region
proc drive_cluster {block master cluster level index} {
  set x 0
  set y 0
  set group ""
  foreach point $cluster {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
    set load_group [lindex $point 3]
    if {$group eq ""} {
      set group $load_group
    } elseif {$group ne $load_group} {
      set group NULL
    }
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  set buffer [odb::dbInst_create $block $master "reset_tree_${level}_$index"]
  set net [odb::dbNet_create $block "reset_level${level}_$index"]
  [$buffer findITerm X] connect $net
  foreach point $cluster {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return [list $x $y [$buffer findITerm A] $group]
}

# Levels from the registers up, leaves apart for each region
set level 1
set tree_cells {}
set tree_nets [list $root]
while {[llength $loads] > 1} {
  set master [$db findMaster [lindex $plan(reset_buffers) [expr {min($level, [llength $plan(reset_buffers)]) - 1}]]]
  set groups [dict create]
  foreach load $loads {
    set key [expr {$level == 1 ? [lindex $load 3] : "all"}]
    dict lappend groups $key $load
  }
  set inputs {}
  set index 0
  foreach key [dict keys $groups] {
    foreach cluster [clusters [dict get $groups $key] $plan(reset_fanout)] {
      set input [drive_cluster $block $master $cluster $level $index]
      lappend inputs $input
      set buffer [[lindex $input 2] getInst]
      lappend tree_cells $buffer
      lappend tree_nets [[$buffer findITerm X] getNet]
      incr index
    }
  }
  puts "Reset tree: level $level has $index [$master getName]"
  set loads $inputs
  incr level
}

# The synchronizer's bypass drives the top buffer through one beside it, since the top buffer
# stands in the middle of the registers and the bypass cell is weak
lassign [lindex $loads 0] top_x top_y top_input
lassign [$driver getAvgXY] - driver_x driver_y
set master [$db findMaster [lindex $plan(reset_buffers) end]]
set trunk [odb::dbInst_create $block $master reset_tree_trunk]
set trunk_net [odb::dbNet_create $block reset_trunk]
[$trunk findITerm X] connect $trunk_net
$top_input disconnect
$top_input connect $trunk_net
[$trunk findITerm A] connect $root
$trunk setLocation $driver_x $driver_y
$trunk setPlacementStatus PLACED
lappend tree_cells $trunk
lappend tree_nets $trunk_net
puts [format "Reset tree: trunk of %.0f um to the top buffer" \
  [expr {double(abs($top_x - $driver_x) + abs($top_y - $driver_y)) / $micron}]]

# Later repairs and the legalizer's resizing leave the tree as planned
set_dont_touch [get_cells [lmap cell $tree_cells {$cell getName}]]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
puts "Reset tree: [llength $tree_cells] buffers in [expr {$level}] levels, nets kept as built"
