# Holds a placed layout and the flow's settings to the floorplan and scan targets
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir plan.tcl]
source [file join $flow_dir units.tcl]

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Settings from the flow's make file
set settings [dict create]
set channel [open [file join $flow_dir config.mk]]
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line - name value]} {
    dict set settings $name $value
  }
}
close $channel

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Outline
check [near [expr {$die_width / $die_height}] $plan(aspect) 0.001] \
  [format "die %.2f x %.2f um is 3:2" $die_width $die_height]

# Utilization at the start of placement: the netlist's cells as scan flops, and the macros
set twins [dict create]
foreach {flop twin} $plan(scan_twin) {
  dict set twins $flop $twin
}
set channel [open $::env(SYNTH_NETLIST)]
set netlist_area 0.0
foreach {- master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\($} [read $channel]] {
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    check 0 "netlist cell $master has a LEF view"
    continue
  }
  set netlist_area [expr {$netlist_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
close $channel
set utilization [expr {$netlist_area / $core_area}]
check [near $utilization $plan(utilization) 0.01] \
  [format "utilization at placement start %.1f%% (planned %.0f%%)" [expr {100 * $utilization}] [expr {100 * $plan(utilization)}]]
set placed_area [cell_area [lmap inst [$block getInsts] {expr {[string match *fill* [[$inst getMaster] getName]] ? [continue] : $inst}}]]
puts [format "info  utilization as placed %.1f%%" [expr {100 * $placed_area / $core_area}]]

# Macros where the plan puts them
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set re_slot [re_buffer_slots $block $plan(re_master)]
set previous_bottom ""
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set upper [dict get $re_slot [list $antenna 0]]
  set lower [dict get $re_slot [list $antenna 1]]
  lassign [box $upper] ux0 uy0 ux1 uy1
  lassign [box $lower] lx0 ly0 lx1 ly1
  check [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] \
    "antenna $antenna: lower half R0 above upper half MX"
  check [expr {[near $ux0 $plan(ingest_width) 0.48] && [near $lx0 $plan(ingest_width) 0.48]}] \
    "antenna $antenna: RE macros at x = $plan(ingest_width) um"
  check [near [expr {$uy0 - $ly1}] $plan(re_channel) 0.01] \
    [format "antenna %d: channel %.2f um" $antenna [expr {$uy0 - $ly1}]]
  if {$previous_bottom ne ""} {
    check [near [expr {$previous_bottom - $uy1}] $plan(re_pair_gap) 0.01] \
      [format "antenna %d: %.2f um below antenna %d" $antenna [expr {$previous_bottom - $uy1}] [expr {$antenna - 1}]]
  }
  set previous_bottom $ly0
}

foreach inst [macros_of $block $plan(matrix_master)] {
  lassign [box $inst] x0 y0 x1 y1
  if {[string match u_average* [$inst getName]]} {
    check [expr {[$inst getOrient] eq "R0" && [near $y1 $core_y1 0.01] && [near $x0 $plan(middle_x) 0.48]}] \
      "covariance memory R0 on the north edge at x = $plan(middle_x) um"
  } else {
    check [expr {[$inst getOrient] eq "MX" && [near $y0 $core_y0 0.01] && [near $x0 $plan(middle_x) 0.48]}] \
      "weights memory MX on the south edge at x = $plan(middle_x) um"
  }
}

set llr_bank [llr_banks $block $plan(llr_master)]
lassign [box [dict get $llr_bank 0]] - b0y0 b0x1 b0y1
lassign [box [dict get $llr_bank 1]] - b1y0 b1x1 b1y1
lassign [box [dict get $llr_bank 2]] - b2y0 b2x1 b2y1
lassign [box [dict get $llr_bank 3]] - b3y0 b3x1 b3y1
check [expr {[near $b0y1 $core_y1 0.01] && [near [expr {$b0y0 - $b1y1}] $plan(llr_channel) 0.01]}] \
  "LLR banks 0 and 1 face across $plan(llr_channel) um in the north-east corner"
check [expr {[near $b3y0 $core_y0 0.01] && [near [expr {$b2y0 - $b3y1}] $plan(llr_channel) 0.01]}] \
  "LLR banks 2 and 3 face across $plan(llr_channel) um in the south-east corner"
check [expr {[lmap bank {0 1 2 3} {[dict get $llr_bank $bank] getOrient}] eq {R0 MX R0 MX}}] \
  "LLR banks 0 and 2 R0, 1 and 3 MX"
check [expr {[near $b0x1 $core_x1 0.01] && [near $b1x1 $core_x1 0.01] && [near $b2x1 $core_x1 0.01] && [near $b3x1 $core_x1 0.01]}] \
  "LLR banks on the east edge"

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check [expr {[llength $macros] == 14}] "[llength $macros] macros"
check [expr {[llength [lmap inst $macros {expr {[$inst isFixed] ? [continue] : $inst}}]] == 0}] "every macro fixed"

# Keep-outs: a placement blockage over each macro's margin, and after legalization no cell in it
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set margin [expr {round($plan(keepout) * $micron)}]
set unguarded 0
foreach macro $macros {
  set box [$macro getBBox]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$area xMin] <= max([$core xMin], [$box xMin] - $margin) \
        && [$area yMin] <= max([$core yMin], [$box yMin] - $margin) && [$area xMax] >= min([$core xMax], [$box xMax] + $margin) \
        && [$area yMax] >= min([$core yMax], [$box yMax] + $margin)} {
      set guarded 1
    }
  }
  if {!$guarded} {
    incr unguarded
  }
}
check [expr {$unguarded == 0}] "a $plan(keepout) um keep-out blockage round every macro ($unguarded without)"
# A global placement leaves cells off the rows; keep-outs are then judged by their blockages alone
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set off_rows [llength [lmap inst $cells {expr {[dict exists $row_origins [[$inst getBBox] yMin]] ? [continue] : $inst}}]]
if {$off_rows > 0} {
  puts "info  $off_rows cells off the rows, placement not legalized"
} else {
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $margin + 1}]
    set y0 [expr {[$box yMin] - $margin + 1}]
    set x1 [expr {[$box xMax] + $margin - 1}]
    set y1 [expr {[$box yMax] + $margin - 1}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "no cell within $plan(keepout) um of a macro ($intruders found)"
}

# Corridor from the fabric bands
set bands [dict create]
foreach region [$block getRegions] {
  set area [lindex [$region getBoundaries] 0]
  dict set bands [$region getName] [list [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]
}
check [expr {[dict exists $bands fabric_north] && [dict exists $bands fabric_south] && [dict exists $bands solver]}] \
  "regions fabric_north, fabric_south and solver present"
lassign [dict get $bands fabric_north] corridor_x0 - corridor_x1
check [near [expr {$corridor_x1 - $corridor_x0}] $plan(corridor_width) 0.01] \
  [format "fabric corridor %.1f to %.1f um" $corridor_x0 $corridor_x1]
set crossing [lmap inst $macros {lassign [box $inst] x0 - x1; expr {$x1 > $corridor_x0 && $x0 < $corridor_x1 ? $inst : [continue]}}]
check [expr {[llength $crossing] == 0}] "no macro in the fabric corridor"

# Pins on their edges
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set misplaced {}
set fab_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          lappend misplaced "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name without a pin"
    continue
  }
  lassign [pin_place $bterm] x y layer
  set side [expr {$x <= 1.0 ? "west" : $x >= $die_width - 1.0 ? "east" : $y >= $die_height - 1.0 ? "north" : $y <= 1.0 ? "south" : "inside"}]
  set middle [expr {abs($y - $die_height / 2.0) <= $die_height / 6.0}]
  switch -glob $name {
    smp_* - clk_core - rst_core_n - scan_en - test_mode - scan_in* {set wanted west}
    llr_* - scan_out* {set wanted east}
    fab_in_* - clk_fab - rst_fab_n {set wanted north}
    fab_out_* {set wanted south}
    default {set wanted none}
  }
  if {$side ne $wanted || ($wanted in {west east} && !$middle) || $layer ni {Metal2 Metal3 Metal4}} {
    lappend misplaced "$name $side on $layer"
  }
  if {[regexp {^fab_(in|out)_data\[(\d+)\]$} $name - direction bit]} {
    dict set fab_x $bit $direction $x
    if {$x < $corridor_x0 || $x > $corridor_x1} {
      lappend misplaced "$name outside the corridor"
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges, mid-edge for samples and LLRs [lrange $misplaced 0 5]"
set order 1
dict for {bit sides} $fab_x {
  if {![dict exists $sides in] || ![dict exists $sides out] || ![near [dict get $sides in] [dict get $sides out] 0.01]} {
    set order 0
  }
}
check [expr {$order && [dict size $fab_x] == 144}] "fab_in_data and fab_out_data bits at equal x"

# Layers: signals on Metal1 to Metal5, supply straps on Metal5 only over macros, nothing on TopMetal2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {[dict get $settings MIN_ROUTING_LAYER] in $signal_layers && [dict get $settings MAX_ROUTING_LAYER] in $signal_layers}] \
  "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set top_shapes 0
set loose_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layers [expr {[$shape isVia] ? {} : [[$shape getTechLayer] getName]}]
      if {[$shape isVia]} {
        continue
      }
      if {$layers eq "TopMetal2"} {
        incr top_shapes
      }
      if {$layers eq "Metal5" && [$shape getWireShapeType] eq "STRIPE"} {
        set over 0
        foreach macro $macros {
          set box [$macro getBBox]
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            set over 1
          }
        }
        if {!$over} {
          incr loose_straps
        }
      }
    }
  }
}
check [expr {$top_shapes == 0}] "nothing on TopMetal2 ($top_shapes shapes)"
check [expr {$loose_straps == 0}] "Metal5 supply straps only over macros ($loose_straps elsewhere)"
set channel [open $::env(LAYOUT_DEF)]
set wiring [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} [lindex [regexp -inline {\nNETS .*?\nEND NETS} [read $channel]] 0]]
close $channel
set stray [lsort -unique [lmap {- layer} $wiring {expr {$layer in $signal_layers ? [continue] : $layer}}]]
check [expr {[llength $stray] == 0}] "signal wiring on Metal1 to Metal5 only ([expr {[llength $wiring] / 2}] segments, stray: $stray)"

# Scan chains, traced from each scan_in through SCD to Q, and through buffers, hold delay cells and
# inverter pairs
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *_buf_* $master] || [string match *_dlygate* $master]} {
    return [list [[$inst findITerm X] getNet] 0]
  }
  if {[string match *_inv_* $master]} {
    return [list [[$inst findITerm Y] getNet] 1]
  }
  return {}
}
proc follow {net {pin SCD} {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set repeater [repeater_output $inst]
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found [list $inst $inverted]
    } elseif {[llength $repeater] > 0} {
      lassign $repeater output flip
      lappend found {*}[follow $output $pin [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}
proc reaches_port {net port {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port && !$inverted} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set repeater [repeater_output [$iterm getInst]]
    if {[$iterm isInputSignal] && [llength $repeater] > 0} {
      lassign $repeater output flip
      if {[reaches_port $output $port [expr {$inverted ^ $flip}]]} {
        return 1
      }
    }
  }
  return 0
}
set scan_flops [lmap inst $cells {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
set chained [dict create]
set lengths {}
for {set index 0} {$index < $plan(core_chains) + $plan(fab_chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    if {$length > 0 && [reaches_port $net "scan_out\[$index\]"]} {
      set ended 1
      break
    }
    set next [follow $net]
    if {[llength $next] != 1 || [lindex $next 0 1]} {
      break
    }
    set last [lindex $next 0 0]
    dict set chained [$last getName] $index
    lappend clocks [clock_source [[$last findITerm CLK] getNet]]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$index < $plan(core_chains) ? "clk_core" : "clk_fab"}]
  check [expr {$ended && $clocks eq $wanted && ![synchronizer_first $last]}] \
    "chain $index: scan_in\[$index\] to scan_out\[$index\] through $length flops on $clocks"
  lappend lengths $length
}
check [expr {[dict size $chained] == [llength $scan_flops]}] "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
set core_lengths [lrange $lengths 0 [expr {$plan(core_chains) - 1}]]
check [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] "clk_core chains balanced: $core_lengths"

# scan_en tree: every scan enable in true polarity, eight loads a net at most below the port
set enables [llength [lmap item [follow [[$block findBTerm scan_en] getNet] SCE] {expr {[lindex $item 1] ? [continue] : 1}}]]
set widest 0
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE" ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
}
set wanted [llength [lmap inst $cells {expr {[$inst findITerm SCE] ne "NULL" ? $inst : [continue]}}]]
check [expr {$enables == $wanted && $widest <= 8}] \
  "scan_en reaches $enables of $wanted scan and clock gate enables, at most $widest on a net"

# Spare groups: the plan's cells, tied low in the group at most plan(spare_tie_fanout) inputs a tie
# cell, clusters near their registers, grid groups near their grid points
set spare_groups [dict create]
foreach inst $cells {
  if {[regexp {^spare_([a-z]+)(\d+)_} [$inst getName] - kind number]} {
    dict lappend spare_groups $kind$number $inst
  }
}
proc plan_counts {contents} {
  set counts [dict create]
  foreach {master count} $contents {
    dict incr counts $master $count
  }
  return $counts
}
set grid_counts [plan_counts $plan(spare_grid_cells)]
set cluster_counts [plan_counts [concat $plan(spare_grid_cells) $plan(spare_cluster_cells)]]
set cluster_reach [dict create]
foreach {cluster count patterns excluded reach} $plan(spare_clusters) {
  dict set cluster_reach $cluster [list $count $patterns $excluded $reach]
}

proc centre_um {inst} {
  lassign [box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set bad_groups {}
set grid_groups 0
set cluster_groups [dict create]
set spare_cells 0
set spare_flops 0
set spares_used 0
dict for {group members} $spare_groups {
  incr spare_cells [llength $members]
  set counts [dict create]
  set x 0.0
  set y 0.0
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    lassign [centre_um $inst] cell_x cell_y
    set x [expr {$x + $cell_x / [llength $members]}]
    set y [expr {$y + $cell_y / [llength $members]}]
  }
  set counts [dict remove $counts $plan(spare_tie)]
  set kind [regsub {\d+$} $group ""]
  set wanted [expr {$kind eq "g" ? $grid_counts : $cluster_counts}]
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $wanted]} {
    lappend bad_groups "$group holds $counts"
  }

  # Every input but a flip-flop's clock, reset and scan pins on a tie cell of the group, within its
  # fanout. A logic spare whose output drives a net is in use by a metal-only change, and its inputs
  # are the change's.
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set output [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" ? "NULL" : [$inst getFirstOutput]}]
    if {[$inst findITerm SCE] eq "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"
        && $master ne $plan(spare_tie)} {
      incr spares_used
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE} || [string match *antenna* $master]} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $plan(spare_tie)
          || [lsearch -exact $members [$driver getInst]] < 0} {
        lappend bad_groups "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its group"
      }
    }
    if {$master eq $plan(spare_tie)} {
      set loads [expr {[llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1}]
      if {$loads > $plan(spare_tie_fanout)} {
        lappend bad_groups "[$inst getName] drives $loads inputs"
      }
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      incr spare_flops
      if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk_core" || [[$inst findITerm RESET_B] getNet] eq "NULL"} {
        lappend bad_groups "[$inst getName] is not on clk_core and the core reset"
      }
    }
  }

  if {$kind eq "g"} {
    incr grid_groups
    regexp {^g(\d\d)(\d\d)$} $group - row column
    scan $row %d row
    scan $column %d column
    set columns [expr {int(($core_x1 - $core_x0) / $plan(spare_pitch))}]
    set rows [expr {int(($core_y1 - $core_y0) / $plan(spare_pitch))}]
    set grid_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $plan(spare_pitch)) / 2 + $column * $plan(spare_pitch)}]
    set grid_y [expr {$core_y0 + ($core_y1 - $core_y0 - ($rows - 1) * $plan(spare_pitch)) / 2 + $row * $plan(spare_pitch)}]
    if {abs($x - $grid_x) + abs($y - $grid_y) > $plan(spare_pitch)} {
      lappend bad_groups [format "%s at (%.0f, %.0f) um, far from its grid point (%.0f, %.0f)" $group $x $y $grid_x $grid_y]
    }
  } else {
    dict lappend cluster_groups $kind [list $group $x $y]
  }
}
check [expr {[llength $bad_groups] == 0 && $grid_groups > 0}] \
  "spare groups: $grid_groups on the grid, [dict size $spare_groups] in all, $spare_cells cells, each with the plan's cells and tied within its fanout, $spares_used in use [lrange $bad_groups 0 3]"

dict for {cluster entry} $cluster_reach {
  lassign $entry count patterns excluded reach
  set registers {}
  foreach inst $cells {
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst findITerm CLK] eq "NULL"} {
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
      lappend registers [centre_um $inst]
    }
  }
  set groups [expr {[dict exists $cluster_groups $cluster] ? [dict get $cluster_groups $cluster] : {}}]
  set farthest 0.0
  foreach group $groups {
    lassign $group name x y
    set nearest ""
    foreach point $registers {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest eq "" ? 1e9 : $nearest)}]
  }
  check [expr {[llength $groups] == $count && $farthest <= $reach}] \
    [format "spare cluster %s: %d of %d groups, the farthest %.0f um from its registers (at most %.0f)" $cluster [llength $groups] $count $farthest $reach]
}

# Fabric stage bands at most 70% full, and the solver region against its cells
proc rows_in {block x0 y0 x1 y1} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}
proc inside {inst x0 y0 x1 y1} {
  lassign [box $inst] a b c d
  return [expr {$a >= $x0 - 0.01 && $b >= $y0 - 0.01 && $c <= $x1 + 0.01 && $d <= $y1 + 0.01}]
}
foreach group [$block getGroups] {
  set name [$group getName]
  if {![dict exists $bands $name]} {
    continue
  }
  lassign [dict get $bands $name] x0 y0 x1 y1
  set members [$group getInsts]
  set outside [llength [lmap inst $members {expr {[inside $inst $x0 $y0 $x1 $y1] ? [continue] : $inst}}]]
  set fill [expr {[cell_area $members] / [rows_in $block $x0 $y0 $x1 $y1]}]
  switch -glob $name {
    solver {
      # The region is sized for the solver's logic at its density, with 5 points for repairs. The
      # clock buffers that the tree hook adds to the region after that are counted apart.
      set tree {}
      foreach inst $members {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend tree $inst
        }
      }
      set logic_fill [expr {$fill - [cell_area $tree] / [rows_in $block $x0 $y0 $x1 $y1]}]
      puts [format "info  solver region with its %d clock buffers %.0f%% of its rows" [llength $tree] [expr {100 * $fill}]]
      check [expr {$logic_fill <= $plan(solver_density) + 0.05 && $outside == 0}] \
        [format "solver region %.0f x %.0f um, %.0f um2 of cells without the clock tree, %.0f%% of its rows, %d cells outside" \
          [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {[cell_area $members] - [cell_area $tree]}] [expr {100 * $logic_fill}] $outside]
    }
    fabric_* {
      check [expr {$fill <= $plan(band_fill_limit) && $outside == 0 && [llength $members] > 0}] \
        [format "%s band %.0f um deep, %d cells, %.0f%% full, %d cells outside" $name [expr {$y1 - $y0}] [llength $members] [expr {100 * $fill}] $outside]
    }
    demap {
      check [expr {$fill <= $plan(solver_density) && $outside == 0 && [llength $members] > 0}] \
        [format "demapper region between the LLR pairs, %d cells, %.0f%% full, %d outside" [llength $members] [expr {100 * $fill}] $outside]
    }
    *_channel_* {
      set type [[$group getRegion] getRegionType]
      check [expr {$type eq "EXCLUSIVE" && $outside == 0 && [llength $members] > 0}] \
        [format "%s %.0f um high, %s, %d cells, %.0f%% full, %d outside" $name [expr {$y1 - $y0}] $type [llength $members] [expr {100 * $fill}] $outside]
    }
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
