# Macro placement, keep-outs and placement regions
global plan
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] units.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

proc master_size {db name} {
  set master [$db findMaster $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc on_grid {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc keep_out {block inst margin} {
  set micron [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set distance [expr {round($margin * $micron)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $distance)}] [expr {max([$core yMin], [$box yMin] - $distance)}] \
    [expr {min([$core xMax], [$box xMax] + $distance)}] [expr {min([$core yMax], [$box yMax] + $distance)}]
}

# Registers that take a macro's read data from its pins, with the few gates of their enable
proc read_registers {macros} {
  set cells {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set paths [list [list [$iterm getNet] {}]]
      for {set depth 0} {$depth < 3 && [llength $paths] > 0} {incr depth} {
        set next {}
        foreach path $paths {
          lassign $path net gates
          foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
              continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
              if {[[$load getMTerm] getName] eq "D"} {
                lappend cells $inst {*}$gates
              }
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] [concat $gates [list $inst]]]
              }
            }
          }
        }
        set paths $next
      }
    }
  }
  return [lsort -unique $cells]
}

proc fence {block name x0 y0 x1 y1 cells {type INCLUSIVE}} {
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Region %s: %.1f x %.1f um at (%.1f, %.1f), %d cells" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $members]
}

# RE buffer by antenna and half
set re_slot [re_buffer_slots $block $plan(re_master)]
set re_macros [dict values $re_slot]

# RE column: four pairs from the top, each with its lower address half (R0) above the channel
lassign [master_size $db $plan(re_master)] re_width re_height
set pair_pitch [expr {2.0 * $re_height + $plan(re_channel) + $plan(re_pair_gap)}]
set column_height [expr {4.0 * $pair_pitch - $plan(re_pair_gap)}]
set column_top [expr {($core_y0 + $core_y1 + $column_height) / 2.0}]
set re_channels {}
if {$column_height > $core_y1 - $core_y0} {
  utl::error FLW 914 "RE column of [format %.1f $column_height] um does not fit the core"
}
set re_x [on_grid $plan(ingest_width) 0.48]
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set pair_top [expr {$column_top - $antenna * $pair_pitch}]
  set upper_y [on_grid [expr {$pair_top - $re_height}] 0.005]
  set lower_y [on_grid [expr {$upper_y - $plan(re_channel) - $re_height}] 0.005]
  place_fixed [dict get $re_slot [list $antenna 0]] $re_x $upper_y R0
  place_fixed [dict get $re_slot [list $antenna 1]] $re_x $lower_y MX
  lappend re_channels [list $antenna $lower_y $upper_y]
}

# Covariance memory on the north edge, weights memory on the south edge, pins towards the middle
set matrix_macros [macros_of $block $plan(matrix_master)]
set covariance [lsearch -all -inline -glob [lmap inst $matrix_macros {$inst getName}] u_average*]
set weights [lsearch -all -inline -glob [lmap inst $matrix_macros {$inst getName}] u_solver*]
if {[llength $matrix_macros] != 2 || [llength $covariance] != 1 || [llength $weights] != 1} {
  utl::error FLW 915 "Expected one covariance memory in u_average and one weights memory in u_solver"
}
lassign [master_size $db $plan(matrix_master)] matrix_width matrix_height
set middle_x [on_grid $plan(middle_x) 0.48]
place_fixed [$block findInst $covariance] $middle_x [on_grid [expr {$core_y1 - $matrix_height}] 0.005] R0
place_fixed [$block findInst $weights] $middle_x $core_y0 MX

# LLR banks: 0 over 1 in the north-east corner, 2 over 3 in the south-east, each pair facing
set llr_bank [llr_banks $block $plan(llr_master)]
set llr_macros [dict values $llr_bank]
lassign [master_size $db $plan(llr_master)] llr_width llr_height
set llr_x [on_grid [expr {$core_x1 - $llr_width}] 0.005]
set north_y [on_grid [expr {$core_y1 - $llr_height}] 0.005]
set south_y [on_grid [expr {$core_y0 + $llr_height + $plan(llr_channel)}] 0.005]
place_fixed [dict get $llr_bank 0] $llr_x $north_y R0
place_fixed [dict get $llr_bank 1] $llr_x [expr {$north_y - $plan(llr_channel) - $llr_height}] MX
place_fixed [dict get $llr_bank 2] $llr_x $south_y R0
place_fixed [dict get $llr_bank 3] $llr_x $core_y0 MX

# Fabric corridor between the middle and the LLR banks
lassign [fabric_corridor $block] corridor_x0 corridor_x1
if {$middle_x + $matrix_width + $plan(keepout) > $corridor_x0} {
  utl::error FLW 917 "The middle memories reach into the fabric corridor; the die is too narrow"
}

# Keep-outs
foreach inst [concat $re_macros $matrix_macros $llr_macros] {
  keep_out $block $inst $plan(keepout)
}

# Channels hold only the read registers of the macros that face them, so that other logic
# does not crowd the pins and the mouths of the channels
foreach channel $re_channels {
  lassign $channel antenna lower_y upper_y
  set facing [list [dict get $re_slot [list $antenna 0]] [dict get $re_slot [list $antenna 1]]]
  fence $block re_channel_$antenna $re_x [expr {$lower_y + $re_height + $plan(keepout)}] \
    [expr {$re_x + $re_width}] [expr {$upper_y - $plan(keepout)}] [read_registers $facing] EXCLUSIVE
}
set llr_north_y [expr {$north_y - $plan(llr_channel) - $llr_height}]
fence $block llr_channel_north $llr_x [expr {$llr_north_y + $llr_height + $plan(keepout)}] $core_x1 \
  [expr {$north_y - $plan(keepout)}] [read_registers [list [dict get $llr_bank 0] [dict get $llr_bank 1]]] EXCLUSIVE
fence $block llr_channel_south $llr_x [expr {$core_y0 + $llr_height + $plan(keepout)}] $core_x1 \
  [expr {$south_y - $plan(keepout)}] [read_registers [list [dict get $llr_bank 2] [dict get $llr_bank 3]]] EXCLUSIVE

# Solver region in the middle, sized from the solver's cells
array set claimed {}
set solver_cells [unit_registers $block u_solver*]
lappend solver_cells {*}[unit_logic $solver_cells claimed]
set side [expr {sqrt([cell_area $solver_cells] / $plan(solver_density))}]
set centre_x [expr {$middle_x + $matrix_width / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
fence $block solver [on_grid [expr {$centre_x - $side / 2.0}] 0.48] [on_grid [expr {$centre_y - $side / 2.0}] 3.78 $core_y0] \
  [on_grid [expr {$centre_x + $side / 2.0}] 0.48] [on_grid [expr {$centre_y + $side / 2.0}] 3.78 $core_y0] $solver_cells

# Fabric stages: the second drives the output ports, the first is the rest
set first_stage {}
set second_stage {}
foreach inst [unit_registers $block u_fabric*] {
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
    lappend second_stage $inst
  } else {
    lappend first_stage $inst
  }
}
set first_cells [concat $first_stage [unit_logic $first_stage claimed]]
set second_cells [concat $second_stage [unit_logic $second_stage claimed]]
set band_rows [expr {ceil($plan(band_depth) / 3.78) * 3.78}]
fence $block fabric_north $corridor_x0 [expr {$core_y1 - $band_rows}] $corridor_x1 $core_y1 $first_cells
fence $block fabric_south $corridor_x0 $core_y0 $corridor_x1 [expr {$core_y0 + $band_rows}] $second_cells

# Demapper between the LLR pairs, next to the LLR pins
set demap_cells [lmap inst [unit_registers $block u_demap*] {expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}}]
lappend demap_cells {*}[unit_logic $demap_cells claimed]
fence $block demap $llr_x [expr {$south_y + $llr_height + $plan(keepout)}] $core_x1 [expr {$llr_north_y - $plan(keepout)}] $demap_cells
