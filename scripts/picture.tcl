# Picture of the placed design for the README, standard cells coloured by unit
# Runs in the viewer (openroad -gui), since highlights need it.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir plan.tcl]
source [file join $flow_dir units.tcl]

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Units by highlight group
# The viewer has eight groups with fixed colours. Neighbouring units get colours far apart, and
# a unit claims the unnamed logic in front of its registers before the units after it do.
set units {
  u_solver 0 #00ff00 solver
  u_fabric 6 #800080 "fabric stages"
  u_demap 2 #00ffff demapper
  u_ingest 3 #ff00ff "ingest and RE reads"
  u_pilot 4 #ff0000 "pilot unit"
  u_average 5 #008000 averager
  u_combine 7 #0000ff "lanes and combiner"
  u_config 1 #ffff00 "configuration registers"
}

# Buffers of the clock tree and of the repairs stay neutral, and so do cells that no unit reaches
array set claimed {}
foreach {prefix group colour label} $units {
  set registers [unit_registers $block $prefix*]
  set count 0
  foreach inst [concat $registers [unit_logic $registers claimed]] {
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    gui::highlight_inst [$inst getName] $group
    incr count
  }
  puts "$prefix: $count cells"
}

# Spare groups at the mean place of their cells
# The highlight groups are all taken by units, so each group gets a glyph instead, a diamond on
# the grid and a ring in the clusters beside the output stage, configuration unit and demapper.
array set spare_place {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_((g|out|cfg|dem)[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  lassign [expr {[info exists spare_place($group)] ? $spare_place($group) : {0 0 0}}] x y count
  set spare_place($group) [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}] [expr {$count + 1}]]
}
set spare_mark [dict create grid \u25c6 cluster \u25c9]
set spare_groups [dict create grid 0 cluster 0]
foreach group [array names spare_place] {
  lassign $spare_place($group) x y count
  set kind [expr {[string match g* $group] ? "grid" : "cluster"}]
  gui::add_label [expr {$x / $count / $micron}] [expr {$y / $count / $micron}] [dict get $spare_mark $kind] \
    center "#ffffff" 11
  dict incr spare_groups $kind
}
puts "spare groups: [dict get $spare_groups grid] on the grid, [dict get $spare_groups cluster] in clusters"

# Legend east of the die
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $micron}]
set die_y [expr {[$die yMax] / $micron}]
set step [expr {$die_y / 13.5}]
set y [expr {$die_y - $step}]
set legend [concat [lmap {prefix group colour label} $units {list $colour $label}] \
  [list {#a0a0a4 "buffers, clock tree"} {#c0c0c0 "SRAMs (outlined)"} {#000000 "black: fill, free rows"}]]
foreach kind {grid cluster} {
  if {[dict get $spare_groups $kind] > 0} {
    lappend legend [list #ffffff "spare group, $kind" [dict get $spare_mark $kind]]
  }
}
foreach entry $legend {
  lassign $entry colour label mark
  gui::add_label [expr {$die_x + 0.03 * $die_x}] $y [expr {$mark eq "" ? "\u25a0" : $mark}] "left center" $colour 13
  gui::add_label [expr {$die_x + 0.065 * $die_x}] $y $label "left center" "#e0e0e0" 11
  set y [expr {$y - $step}]
}

# Macros by job
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  switch -glob -- [$master getName],$name {
    *256x48* { set label "RE buffer" }
    *64x64*,u_average* { set label "covariance" }
    *64x64* { set label "weights" }
    *256x32* { set label "LLR bank [lindex [name_indices $name] 0]" }
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}] \
    $label center "#ffffff" 9
}

# Fill cells are left out, so free rows show black
save_image -area [list 0 0 [expr {1.33 * $die_x}] $die_y] -width 960 \
  -display_option {Nets/* false} -display_option {Layers/* false} -display_option {Misc/Regions false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
