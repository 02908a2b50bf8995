# Where stepping B's added cells sit, the room around them, and the load stage's worst path
# Environment: STEPPING_A_DEF, STEPPING_B_DEF, STEPPING_A_NETLIST, STEPPING_B_NETLIST, STEPPING_A_SPEF,
# STEPPING_B_SPEF (slow corner), SDC, LAYOUT_LEFS, LAYOUT_LIBS; HEADROOM_CELLS names a TSV of every added cell.
# Exits 1 where the two steppings' DEF files and netlists disagree on the added cells, or a path is missing.
proc fail {message} {
  puts "FAIL  eco headroom: $message"
  exit 1
}

proc timing_setup {def spef} {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $def
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $spef
  set_propagated_clock [all_clocks]
  # The derates are only read as on-chip variation, with the common clock path credited, as sign-off times it
  set_operating_conditions -analysis_type on_chip_variation
}

proc load_stage_starts {} {
  return [concat [get_cells u_solver.staged*] [get_cells -quiet u_config.latched_diag_load*]]
}

# Stepping A, timed in a process of its own
# Prints the load stage's worst path and the path through the given pin to the given endpoint.
if {[info exists ::env(HEADROOM_STEPPING_A)]} {
  timing_setup $::env(STEPPING_A_DEF) $::env(STEPPING_A_SPEF)
  set worst [lindex [find_timing_paths -from [load_stage_starts] -path_delay max -group_path_count 1] 0]
  puts [format "A load stage  slack %.3f ns  %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  lassign $::env(HEADROOM_STEPPING_A) through endpoint
  set path [lindex [find_timing_paths -through [get_pins $through] -to [get_pins $endpoint] -path_delay max] 0]
  if {$path eq ""} {
    puts "A no path through $through to $endpoint"
    exit 1
  }
  puts [format "A old path  slack %.3f ns  from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  foreach point [get_property $path points] {
    puts [format "A point %s %.4f" [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  report_checks -through [get_pins $through] -to [get_pins $endpoint] -path_delay max -digits 3 -fields {fanout cap slew}
  exit 0
}

# Stepping B with set wire loads on the added nets, timed in a process of its own
if {[info exists ::env(HEADROOM_WHAT_IF)]} {
  timing_setup $::env(STEPPING_B_DEF) $::env(HEADROOM_WHAT_IF_SPEF)
  lassign $::env(HEADROOM_WHAT_IF) wire_file start end
  set channel [open $wire_file]
  set wire [split [string trim [read $channel]] \n]
  close $channel
  foreach {label mode} {"wire as extracted, lumped" 1 "wire scaled to the cells at their pins' middle" 2 "no wire" 0} {
    foreach line $wire {
      lassign $line name farads ratio
      set_load [expr {$mode == 0 ? 0.0 : 1e12 * $farads * ($mode == 2 ? $ratio : 1.0)}] [get_nets $name]
    }
    set worst [lindex [find_timing_paths -from [load_stage_starts] -path_delay max -group_path_count 1] 0]
    set worst_slack [get_property $worst slack]
    set worst_end [get_full_name [get_property $worst endpoint]]
    set same [lindex [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max] 0]
    puts [format "W added nets with %-47s load stage %.3f ns (to %s), the path above %.3f ns" \
      "$label:" $worst_slack $worst_end [get_property $same slack]]
  }
  exit 0
}

foreach name {STEPPING_A_DEF STEPPING_B_DEF STEPPING_A_NETLIST STEPPING_B_NETLIST STEPPING_A_SPEF STEPPING_B_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name not given or not found"
  }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(LAYOUT_LIBS)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# Instances of a DEF file and of a netlist, by name
proc def_components {file} {
  set names [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      break
    }
  }
  while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master]} {
      dict set names [string map {\\ ""} $name] $master
    }
  }
  close $channel
  return $names
}

proc netlist_instances {file} {
  set names [dict create]
  set channel [open $file]
  foreach {- master name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(} [read $channel]] {
    dict set names [string map {\\ ""} $name] $master
  }
  close $channel
  return $names
}

proc is_fill {master} {
  return [string match sg13g2_fill_* $master]
}

set a_components [def_components $::env(STEPPING_A_DEF)]
set b_components [def_components $::env(STEPPING_B_DEF)]
set added_def {}
dict for {name master} $b_components {
  if {![dict exists $a_components $name] && ![is_fill $master]} {
    lappend added_def $name
  }
}
set removed_def {}
dict for {name master} $a_components {
  if {![dict exists $b_components $name] && ![is_fill $master]} {
    lappend removed_def $name
  }
}
set a_netlist [netlist_instances $::env(STEPPING_A_NETLIST)]
set b_netlist [netlist_instances $::env(STEPPING_B_NETLIST)]
set added_netlist {}
dict for {name master} $b_netlist {
  if {![dict exists $a_netlist $name] && ![is_fill $master]} {
    lappend added_netlist $name
  }
}
puts [format "info  DEF: %d components in stepping A, %d in B, %d added and %d removed besides fill cells" \
  [dict size $a_components] [dict size $b_components] [llength $added_def] [llength $removed_def]]
puts [format "info  netlists: %d instances in stepping A, %d in B, %d added" \
  [dict size $a_netlist] [dict size $b_netlist] [llength $added_netlist]]
if {[llength $added_def] == 0} {
  fail "stepping B's DEF adds no cell to stepping A's"
}
if {[lsort $added_def] ne [lsort $added_netlist]} {
  fail "the DEF files and the netlists disagree on the added cells"
}
if {[llength $removed_def] > 0} {
  fail "[llength $removed_def] cells of stepping A are gone in B, [lindex $removed_def 0] first"
}
set added [dict create]
foreach name $added_def {
  dict set added $name 1
}

# Stepping B's layout with its parasitics
timing_setup $::env(STEPPING_B_DEF) $::env(STEPPING_B_SPEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global micron
  return [expr {$value / $micron}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst path of the load stage, from the staged entry and the new descriptor flops
set path [lindex [find_timing_paths -from [load_stage_starts] -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  fail "no path from the load stage's registers"
}
set start_pin [get_property $path startpoint]
set end_pin [get_property $path endpoint]
puts [format "info  B load stage worst slack %.3f ns, %s to %s" [get_property $path slack] \
  [get_full_name $start_pin] [get_full_name $end_pin]]

# Split of the data path: cell arcs and wires, added against stepping A's cells
# A wire counts as added where its driver or its load is an added cell.
proc inst_of {pin} {
  return [get_full_name [$pin instance]]
}
proc net_hpwl {net} {
  if {$net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# The points are copied first, since any further timing query replaces the path object.
set trace {}
foreach point [get_property $path points] {
  lappend trace [list [get_property $point pin] [get_property $point arrival]]
}
set scene [sta::cmd_scene]
set launch_clock [get_property [[$start_pin instance] find_pin CLK] arrival_max_rise]
set previous ""
set sums [dict create added_cell 0.0 added_wire 0.0 old_cell 0.0 old_wire 0.0]
set counts [dict create added_cell 0 old_cell 0]
set first_old_after ""
set seen_added 0
set b_arrivals [dict create]
puts "info  path point, kind, delay (ns); cells: master, x, y (um); wires: wire and pin cap (fF), HPWL (um)"
foreach point $trace {
  lassign $point pin arrival
  dict set b_arrivals [get_full_name $pin] $arrival
  if {$previous eq ""} {
    set delay [expr {$arrival - $launch_clock}]
    dict set sums launch_cell $delay
    lassign [centre [sta::sta_to_db_inst [$pin instance]]] x y
    puts [format "info  %-44s launch     %.3f  %.0f %.0f" [get_full_name $pin] $delay $x $y]
  } else {
    lassign $previous previous_pin previous_arrival
    set delay [expr {$arrival - $previous_arrival}]
    set from_inst [inst_of $previous_pin]
    set to_inst [inst_of $pin]
    if {$from_inst eq $to_inst} {
      set kind [expr {[dict exists $added $to_inst] ? "added_cell" : "old_cell"}]
      dict incr counts $kind
      if {$kind eq "added_cell"} {
        set seen_added 1
      } elseif {$seen_added && $first_old_after eq ""} {
        set first_old_after [get_full_name $previous_pin]
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [centre $inst] x y
      puts [format "info  %-44s %-10s %.3f  %s  %.0f %.0f" [get_full_name $pin] $kind $delay [[$inst getMaster] getName] $x $y]
    } else {
      set kind [expr {[dict exists $added $from_inst] || [dict exists $added $to_inst] ? "added_wire" : "old_wire"}]
      set net [get_nets -of_objects $pin]
      set hpwl [net_hpwl [[sta::sta_to_db_pin $pin] getNet]]
      puts [format "info  %-44s %-10s %.3f  %.1f  %.1f  %.0f" [get_full_name $pin] $kind $delay \
        [expr {1e15 * [$net wire_capacitance $scene max]}] [expr {1e15 * [$net pin_capacitance $scene max]}] $hpwl]
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
  }
  set previous [list $pin $arrival]
}
set data_delay [expr {[lindex [dict values $b_arrivals] end] - $launch_clock}]
puts [format "info  data path %.3f ns: launch %.3f, %d added cells %.3f, added wires %.3f, %d old cells %.3f, old wires %.3f" \
  $data_delay [dict get $sums launch_cell] [dict get $counts added_cell] [dict get $sums added_cell] \
  [dict get $sums added_wire] [dict get $counts old_cell] [dict get $sums old_cell] [dict get $sums old_wire]]

# The report comes after the split, because it replaces the path that the split reads
report_checks -from [load_stage_starts] -path_delay max -format full_clock_expanded -digits 3 -fields {fanout cap slew}

# Stepping A's old path to the same endpoint, through the first old cell after the added ones
if {$first_old_after ne ""} {
  set ::env(HEADROOM_STEPPING_A) [list $first_old_after [get_full_name $end_pin]]
  set stepping_a [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] 2>@1] r]
}

# Added cells against their nets
# Database names keep the DEF's escaped brackets, the lists above do not.
# Nets of the clock and nets of more than 40 pins (the resets) are left out, as the ECO's placement did,
# and so are scan inputs, since the chains were joined after the cells had their places.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [um $x] [um $y]]
}

set regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend regions [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc region_at {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return none
}

set by_name [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [string map {\\ ""} [$inst getName]]]} {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
if {[info exists ::env(HEADROOM_CELLS)]} {
  set table [open $::env(HEADROOM_CELLS) w]
  puts $table [join {cell master kind x y group region pin_centre_x pin_centre_y from_centre worst_driver worst_load other_pins_box hpwl_sum} \t]
}
set summary [dict create]
set shift [dict create]
foreach name [lsort -dictionary $added_def] {
  if {![dict exists $by_name $name]} {
    fail "added cell $name not in stepping B's database"
  }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if {[string match *sdfrbpq* $master]} {
    set kind flop
  } elseif {[string match eco_b_cell_* $name]} {
    set kind logic
  } else {
    set kind repair
  }
  lassign [centre $inst] x y
  set group [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]
  set others_x {}
  set others_y {}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set worst_driver 0.0
  set worst_load 0.0
  set hpwl_sum 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40
        || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lassign [pin_xy $iterm] own_x own_y
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SCD SCE}} {
        continue
      }
      lassign [pin_xy $other] other_x other_y
      lappend others_x $other_x
      lappend others_y $other_y
      set sum_x [expr {$sum_x + $other_x}]
      set sum_y [expr {$sum_y + $other_y}]
      incr count
      set distance [expr {abs($other_x - $own_x) + abs($other_y - $own_y)}]
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set worst_driver [expr {max($worst_driver, $distance)}]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        set worst_load [expr {max($worst_load, $distance)}]
      }
    }
    set hpwl_sum [expr {$hpwl_sum + [net_hpwl $net]}]
  }
  if {$count == 0} {
    fail "added cell $name has no signal net to place it by"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  dict set shift $name [list [expr {$centre_x - $x}] [expr {$centre_y - $y}]]
  set from_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  set box_text [format "%.0f,%.0f,%.0f,%.0f" [tcl::mathfunc::min {*}$others_x] [tcl::mathfunc::min {*}$others_y] \
    [tcl::mathfunc::max {*}$others_x] [tcl::mathfunc::max {*}$others_y]]
  if {[info exists table]} {
    puts $table [join [list $name $master $kind [format %.1f $x] [format %.1f $y] $group [region_at $x $y] \
      [format %.1f $centre_x] [format %.1f $centre_y] [format %.1f $from_centre] [format %.1f $worst_driver] \
      [format %.1f $worst_load] $box_text [format %.1f $hpwl_sum]] \t]
  }
  set key [list $kind [region_at $x $y]]
  dict lappend summary $key [list $x $y $from_centre $worst_driver $worst_load $hpwl_sum]
}
if {[info exists table]} {
  close $table
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
puts "info  added cells by kind and region: count, x and y range (um), median and worst distance from the middle of their pins, worst driver and load distance, median HPWL"
dict for {key rows} $summary {
  lassign $key kind region
  set xs [lmap row $rows {lindex $row 0}]
  set ys [lmap row $rows {lindex $row 1}]
  set from [lmap row $rows {lindex $row 2}]
  puts [format "info  %-7s %-8s %3d  x %4.0f..%4.0f  y %4.0f..%4.0f  from pins %5.1f / %5.1f  driver %5.1f  load %6.1f  HPWL %5.1f" \
    $kind $region [llength $rows] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [median $from] [tcl::mathfunc::max {*}$from] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]] \
    [median [lmap row $rows {lindex $row 5}]]]
}

# Occupied stretches of each row: every cell but fill, and the placement blockages
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}
set taken [dict create]
proc take {y0 y1 x0 x1} {
  global taken row_spans micron
  dict for {row_y spans} $row_spans {
    set y [expr {$row_y / $micron}]
    if {$y >= $y0 - 0.001 && $y < $y1 - 0.001} {
      dict lappend taken $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]
}
dict for {row_y stretches} $taken {
  dict set taken $row_y [lsort -real -index 0 $stretches]
}

# Row area, taken area and free stretches in a window; free stretches are counted by their width
proc room {x0 y0 x1 y1} {
  global taken row_spans micron site_width row_height
  set row_area 0.0
  set used 0.0
  set runs {}
  dict for {row_y spans} $row_spans {
    set y [expr {$row_y / $micron}]
    if {$y < $y0 - 0.001 || $y + $row_height > $y1 + 0.001} {
      continue
    }
    set stretches [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach span $spans {
      set left [expr {max($x0, [lindex $span 0])}]
      set right [expr {min($x1, [lindex $span 1])}]
      if {$right <= $left} {
        continue
      }
      set row_area [expr {$row_area + ($right - $left) * $row_height}]
      set edge $left
      foreach stretch $stretches {
        lassign $stretch a b
        if {$a >= $right} {
          break
        }
        set a [expr {max($a, $left)}]
        set b [expr {min($b, $right)}]
        if {$b <= $a} {
          continue
        }
        if {$a > $edge} {
          lappend runs [expr {round(($a - $edge) / $site_width)}]
        }
        set used [expr {$used + max(0.0, $b - max($a, $edge)) * $row_height}]
        set edge [expr {max($edge, $b)}]
      }
      if {$right > $edge} {
        lappend runs [expr {round(($right - $edge) / $site_width)}]
      }
    }
  }
  set free_sites 0
  set wide_sites 0
  foreach run $runs {
    incr free_sites $run
    if {$run >= 10} {
      incr wide_sites $run
    }
  }
  set fill [expr {$row_area > 0 ? $used / $row_area : 1.0}]
  return [list $row_area $fill $free_sites $wide_sites]
}
proc report_room {label x0 y0 x1 y1} {
  lassign [room $x0 $y0 $x1 $y1] row_area fill free_sites wide_sites
  puts [format "info  room %-34s %4.0f..%4.0f x %4.0f..%4.0f  rows %8.0f um2  %5.1f%% full  %6d free sites, %6d in gaps of 10 or more" \
    $label $x0 $x1 $y0 $y1 $row_area [expr {100 * $fill}] $free_sites $wide_sites]
}

# The solver region, its surroundings, and windows around the load stage and the added cells
lassign [dict get $regions solver] solver_x0 solver_y0 solver_x1 solver_y1
report_room "solver region" $solver_x0 $solver_y0 $solver_x1 $solver_y1
report_room "region and 120 um around it" [expr {$solver_x0 - 120}] [expr {$solver_y0 - 120}] [expr {$solver_x1 + 120}] [expr {$solver_y1 + 120}]
report_room "120 um band north of the region" $solver_x0 $solver_y1 $solver_x1 [expr {$solver_y1 + 120}]
report_room "120 um band east of the region" $solver_x1 $solver_y0 [expr {$solver_x1 + 120}] $solver_y1
report_room "top 40 um of the region" $solver_x0 [expr {$solver_y1 - 40}] $solver_x1 $solver_y1
set stage_x {}
set stage_y {}
foreach inst [$block getInsts] {
  if {[regexp {^u_solver\.(staged|shifted_re|scale)} [$inst getName]]} {
    lassign [centre $inst] x y
    lappend stage_x $x
    lappend stage_y $y
  }
}
set stage_cx [expr {[tcl::mathop::+ {*}$stage_x] / [llength $stage_x]}]
set stage_cy [expr {[tcl::mathop::+ {*}$stage_y] / [llength $stage_y]}]
puts [format "info  load stage registers (staged, shifted_re, scale): %d, middle at (%.0f, %.0f), x %.0f..%.0f, y %.0f..%.0f" \
  [llength $stage_x] $stage_cx $stage_cy [tcl::mathfunc::min {*}$stage_x] [tcl::mathfunc::max {*}$stage_x] \
  [tcl::mathfunc::min {*}$stage_y] [tcl::mathfunc::max {*}$stage_y]]
foreach half {25 50 100 150} {
  report_room "load stage middle +-$half um" [expr {$stage_cx - $half}] [expr {$stage_cy - $half}] \
    [expr {$stage_cx + $half}] [expr {$stage_cy + $half}]
}
set added_x {}
set added_y {}
foreach name $added_def {
  lassign [centre [dict get $by_name $name]] x y
  if {[region_at $x $y] eq "solver"} {
    lappend added_x $x
    lappend added_y $y
  }
}
if {[llength $added_x] > 0} {
  report_room "added cells in the region, box" [tcl::mathfunc::min {*}$added_x] [tcl::mathfunc::min {*}$added_y] \
    [tcl::mathfunc::max {*}$added_x] [tcl::mathfunc::max {*}$added_y]
}

# Fill map of the solver region and 120 um around it, in tenths, 40 um squares
puts "info  fill map, 40 um squares, tenths full (x = over 95%), north up, solver region in brackets"
for {set y [expr {$solver_y1 + 120}]} {$y > $solver_y0 - 110} {set y [expr {$y - 40}]} {
  set line ""
  for {set x [expr {$solver_x0 - 120}]} {$x < $solver_x1 + 110} {set x [expr {$x + 40}]} {
    lassign [room $x [expr {$y - 40}] [expr {$x + 40}] $y] row_area fill
    set digit [expr {$row_area == 0 ? "." : ($fill > 0.95 ? "x" : int(10 * $fill))}]
    set inside [expr {$x + 20 > $solver_x0 && $x + 20 < $solver_x1 && $y - 20 > $solver_y0 && $y - 20 < $solver_y1}]
    if {$inside} {
      append line "\[$digit\]"
    } else {
      append line " $digit "
    }
  }
  puts [format "info  %4.0f %s" [expr {$y - 40}] $line]
}

# Stepping A's side
if {[info exists stepping_a]} {
  set output [read $stepping_a]
  set failed [catch {close $stepping_a}]
  puts [join [lsearch -all -inline -regexp [split $output \n] {^A |^\s+\d|^Startpoint|^Endpoint|slack}] \n]
  if {$failed} {
    fail "stepping A's timing run failed"
  }
  set a_points [dict create]
  foreach {- pin arrival} [regexp -all -inline -line {^A point (\S+) (\S+)$} $output] {
    dict set a_points $pin $arrival
  }
  set b_tail [lindex [dict values $b_arrivals] end]
  set b_join [dict get $b_arrivals $first_old_after]
  if {![dict exists $a_points $first_old_after]} {
    fail "stepping A's old path does not pass $first_old_after"
  }
  set a_join [dict get $a_points $first_old_after]
  set a_end [lindex [dict values $a_points] end]
  puts [format "info  arrival at %s: %.3f ns in A, %.3f ns in B; from there to the endpoint %.3f ns in A, %.3f ns in B" \
    $first_old_after $a_join $b_join [expr {$a_end - $a_join}] [expr {$b_tail - $b_join}]]
}
# What placement could gain
# The nets of 40 pins or fewer that touch an added cell are timed again, in a process of their own,
# with their wire as one capacitance: as extracted, scaled by the HPWL that the net would have if
# each added cell sat at the middle of its pins, and none at all.
proc net_box {net moved} {
  global shift
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {$moved && [dict exists $shift $name]} {
      lassign [dict get $shift $name] dx dy
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
    }
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set nets [dict create]
foreach name $added_def {
  foreach iterm [[dict get $by_name $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] <= 40} {
      dict set nets [string map {\\ ""} [$net getName]] $net
    }
  }
}
set placed_hpwl 0.0
set middle_hpwl 0.0
set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set channel [file tempfile wire_file [file join $temporary headroom.wire]]
dict for {name net} $nets {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    fail "net $name not found for timing"
  }
  set placed [net_box $net 0]
  set middle [net_box $net 1]
  set placed_hpwl [expr {$placed_hpwl + $placed}]
  set middle_hpwl [expr {$middle_hpwl + $middle}]
  puts $channel [list $name [$sta_net wire_capacitance $scene max] [expr {$placed > 0 ? $middle / $placed : 1.0}]]
}
close $channel
puts [format "info  %d nets touch an added cell: HPWL %.0f um as placed, %.0f um with each added cell at the middle of its pins" \
  [dict size $nets] $placed_hpwl $middle_hpwl]

# Stepping B's extraction without those nets, which then take their wire from set_load
set channel [open $::env(STEPPING_B_SPEF)]
set output [file tempfile spef_file [file join $temporary headroom.spef]]
set net_ids [dict create]
set skipped 0
set skip 0
while {[gets $channel line] >= 0} {
  if {[string match {\*[0-9]* *} $line] && ![info exists names_done]} {
    lassign $line id name
    if {[dict exists $nets [string map {\\ ""} $name]]} {
      dict set net_ids $id 1
    }
  } elseif {[string match {\*D_NET *} $line]} {
    set names_done 1
    set skip [dict exists $net_ids [lindex $line 1]]
    incr skipped $skip
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $channel
close $output
if {$skipped != [dict size $nets]} {
  fail "$skipped of [dict size $nets] nets found in stepping B's extraction"
}
set ::env(HEADROOM_WHAT_IF) [list $wire_file [get_full_name $start_pin] [get_full_name $end_pin]]
set ::env(HEADROOM_WHAT_IF_SPEF) $spef_file
unset -nocomplain ::env(HEADROOM_STEPPING_A)
set what_if [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] 2>@1] r]

set output [read $what_if]
set failed [catch {close $what_if}]
file delete $wire_file $spef_file
puts [join [lsearch -all -inline -regexp [split $output \n] {^W }] \n]
if {$failed || [llength [regexp -all -inline -line {^W added nets} $output]] != 3} {
  fail "the timing without the added nets' extraction failed"
}
puts "pass  eco headroom: [llength $added_def] added cells placed and timed"
