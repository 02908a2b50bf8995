# Clock and reset tree figures of a routed layout, one corner a process, func mode
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set kit [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set def [setting LAYOUT_DEF build/final/narok_irc.def]
set spef [setting LAYOUT_SPEF ""]
# Sign-off's own extraction where it is newer than the layout: the flow's extraction rules read
# clk_core's latency about 0.9 ns short at slow on the layout of release 1.1
set signoff_spef build/signoff/narok_irc/parasitics/CORNER.spef
set signoff_slow [string map {CORNER slow_1p08V_125C} $signoff_spef]
if {$spef eq "" && [file isfile $signoff_slow] && [file isfile $def] && [file mtime $signoff_slow] >= [file mtime $def]} {
  set spef $signoff_spef
}
set sdc [setting SDC constraints/narok_irc.sdc]
set corners [setting TREE_CORNERS {slow fast}]
set stdcell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc fail {message} {
  puts "FAIL  tree report: $message"
  exit 1
}

if {![info exists ::env(TREE_CORNER)]} {
  if {![file isfile $def]} {
    fail "$def not found"
  }
  set failures 0
  foreach corner $corners {
    set ::env(TREE_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads [setting THREADS 4] -exit [info script] 2>@1} output]
    if {[setting TREE_LOG_DIR ""] ne ""} {
      file mkdir $::env(TREE_LOG_DIR)
      set channel [open [file join $::env(TREE_LOG_DIR) $corner.log] w]
      puts $channel $output
      close $channel
    }
    set lines [lsearch -all -inline -regexp [split $output \n] {^(figure|FAIL) }]
    puts [join $lines \n]
    if {$failed || [llength $lines] == 0} {
      puts [join [lrange [split $output \n] end-4 end] \n]
      puts "FAIL  tree report $corner: the run ended without figures"
      incr failures
    }
  }
  exit [expr {$failures > 0}]
}

# One corner
set corner $::env(TREE_CORNER)
read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_[dict get $stdcell_corner $corner].lib]
foreach sram $srams {
  read_lef [file join $kit sg13g2_sram lef $sram.lef]
  read_liberty [file join $kit sg13g2_sram lib ${sram}_[dict get $sram_corner $corner].lib]
}
read_def $def
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
source $sdc
set_propagated_clock [all_clocks]

proc figure {name value} {
  global corner
  puts "figure $corner $name $value"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# Reset tree: buffers from the synchronizer's bypass to the registers, and its deepest branch
source [file join $project flow units.tcl]
set block [ord::get_db_block]
set root [reset_net $block]
set buffers 0
set depth 0
set fanout 0
set tree_nets {}
set leaf_nets {}
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net level
    set depth [expr {max($depth, $level)}]
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    lappend tree_nets [$net getName]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        lappend next [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaf_nets [$net getName]
    }
  }
  set queue $next
}
set pins {}
foreach pin [get_pins -of_objects [get_nets $leaf_nets]] {
  if {[get_property $pin direction] eq "input" && ![regexp {^sg13g2_(buf|inv)_\d+$} [get_property [$pin instance] ref_name]]} {
    lappend pins $pin
  }
}
figure reset_buffers $buffers
figure reset_depth $depth
figure reset_sinks [llength $pins]
figure reset_fanout_max $fanout

# Worst recovery and removal at the reset pins, with the constraints' derates
# Parasitics: a SPEF a corner if given, the placement estimate on an unrouted layout, else extracted
figure parasitics [expr {$spef ne "" ? $spef : ([setting TREE_ESTIMATE 0] ? "placement estimate" : "extracted")}]
if {$spef ne ""} {
  read_spef [string map [list CORNER [dict get $stdcell_corner $corner]] $spef]
} elseif {[setting TREE_ESTIMATE 0]} {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
}
foreach {check delay} {recovery max removal min} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path to the reset pins"
  }
  set path [lindex $paths 0]
  figure ${check}_ns [format %.3f [get_property $path slack]]
  figure ${check}_endpoint [get_full_name [get_property $path endpoint]]
  report_checks -path_delay $delay -to [get_property $path endpoint] -format full -fields {slew cap fanout}
}

# Worst gating checks at the clock gates' enables, with the constraints' derates
set enables [get_pins -hierarchical -filter "lib_pin_name == GATE"]
if {[llength $enables] > 0} {
  foreach {check delay} {gating_setup max gating_hold min} {
    set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $check path to the clock gates' enables"
    }
    set path [lindex $paths 0]
    figure ${check}_ns [format %.3f [get_property $path slack]]
    figure ${check}_endpoint [get_full_name [get_property $path endpoint]]
  }
}

# Largest slew on the reset tree
set slew 0.0
foreach pin [get_pins -of_objects [get_nets $tree_nets]] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
figure reset_slew_max_ns [format %.3f $slew]

# Clock trees without derates: arrival of the rising edge at the registers' clock pins
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match RM_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    fail "no register clock pin on $name"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  figure ${name}_registers [llength $arrivals]
  figure ${name}_latency_mean_ns [format %.3f [expr {$sum / [llength $arrivals]}]]
  figure ${name}_latency_min_ns [format %.3f $low]
  figure ${name}_latency_max_ns [format %.3f $high]
  figure ${name}_skew_ns [format %.3f [expr {$high - $low}]]
}

# Cells of the clock networks: buffers and inverters, and clock gates
set tree_buffers 0
set gates 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
    continue
  }
  set master [get_property [$pin instance] ref_name]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
    incr tree_buffers
  } elseif {[string match *gcp* $master]} {
    incr gates
  }
}
figure clock_buffers $tree_buffers
figure clock_gates $gates

# clk_core tree by levels: buffers from the port to each register, with gates counted apart
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set micron [$block getDbUnitsPerMicron]
set queue [list [list [[$block findBTerm clk_core] getNet] 0 0 ""]]
set deepest 0
set leaf_free 0
set config_leaves 0
set gate_distances {}
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net level gates gate
    set registers 0
    set config 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend next [list [[$inst findITerm X] getNet] [expr {$level + 1}] $gates $gate]
      } elseif {[string match *gcp* $master]} {
        lappend next [list [[$inst findITerm GCLK] getNet] $level [expr {$gates + 1}] $inst]
      } else {
        set deepest [expr {max($deepest, $level)}]
        incr sinks
        if {[string match u_config.* [string map {\\ {}} [$inst getName]]]} {
          incr config
        }
      }
    }
    # Leaves of the ungated tree that hold configuration registers, and their free pins under 8
    if {$gates == 0 && $config > 0} {
      incr config_leaves
      incr leaf_free [expr {max(0, 8 - [llength [$net getITerms]] + 1)}]
    }
    if {$gate ne "" && $sinks > 0} {
      dict lappend gate_sinks [$gate getName] {*}[lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![string match *gcp* [[[$iterm getInst] getMaster] getName]] ? [lrange [$iterm getAvgXY] 1 2] : [continue]}
      }]
    }
  }
  set queue $next
}
figure clk_core_buffer_levels_max $deepest
figure config_leaves $config_leaves
figure config_leaf_free_pins $leaf_free

# Bank gates (64 registers or fewer) from the middle of their registers
set far 0.0
set sum 0.0
set count 0
dict for {name points} [expr {[info exists gate_sinks] ? $gate_sinks : {}}] {
  if {[llength $points] > 64} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lassign [[[$block findInst $name] findITerm GCLK] getAvgXY] - gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $micron}]
  set sum [expr {$sum + $distance}]
  if {$distance > $far} {
    set far $distance
    set far_name $name
  }
  incr count
}
if {$count > 0} {
  figure bank_gates $count
  figure bank_gate_distance_mean_um [format %.1f [expr {$sum / $count}]]
  figure bank_gate_distance_max_um [format %.1f $far]
  figure bank_gate_farthest [string map {\\ {}} $far_name]
}
