# Slew at every clock-tree pin of the final layout, in each mode at each corner; exits 1 on any miss
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set def [setting LAYOUT_DEF build/final/narok_irc.def]
set spef [setting LAYOUT_SPEF build/orfs/results/ihp-sg13g2/narok_irc/base/6_final.spef]
set sdc [setting SDC constraints/narok_irc.sdc]
set lefs [setting LAYOUT_LEFS [concat \
  [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lef sg13g2_tech.lef] \
  [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef] \
  [lmap sram $srams {file join $kit sg13g2_sram lef $sram.lef}]]]
set modes [setting CLOCK_SLEW_MODES {func shift}]
set corners [setting CLOCK_SLEW_CORNERS {slow typ fast}]

# Kit views by corner; the SRAMs' fast corner is characterised at -55 C
set stdcell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
proc liberty_files {corner} {
  global kit srams stdcell_corner sram_corner
  set files [list [file join $kit sg13g2_stdcell lib sg13g2_stdcell_[dict get $stdcell_corner $corner].lib]]
  foreach sram $srams {
    lappend files [file join $kit sg13g2_sram lib ${sram}_[dict get $sram_corner $corner].lib]
  }
  return $files
}

proc fail {message} {
  puts "FAIL  clock slew: $message"
  exit 1
}

# Each mode and corner runs in a process of its own, as sign-off times them, so that no SDC or
# generated-clock latency leaks from one into the next.
if {![info exists ::env(CLOCK_SLEW_RUN)]} {
  foreach corner $corners {
    if {![dict exists $stdcell_corner $corner]} {
      fail "unknown corner $corner (slow, typ or fast)"
    }
  }
  foreach file [concat $def $sdc $lefs [lmap corner $corners {string map [list CORNER [dict get $stdcell_corner $corner]] $spef}] \
      {*}[lmap corner $corners {liberty_files $corner}]] {
    if {![file isfile $file]} {
      fail "$file not found"
    }
  }
  set failures 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_SLEW_RUN) "$mode $corner"
      set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
      puts [join [lsearch -all -inline -regexp [split $output \n] {^(pass|FAIL|info|over) }] \n]
      if {![regexp -line {^(pass|FAIL) } $output]} {
        puts [join [lrange [split $output \n] end-4 end] \n]
        puts "FAIL  clock slew $mode $corner: the run ended without a result"
        set failed 1
      }
      incr failures $failed
    }
  }
  puts "clock slew check: $failures of [expr {[llength $modes] * [llength $corners]}] runs failed"
  exit [expr {$failures > 0}]
}

# One mode at one corner
lassign $::env(CLOCK_SLEW_RUN) mode corner
set label "clock slew $mode $corner"
foreach lef $lefs {
  read_lef $lef
}
foreach liberty [liberty_files $corner] {
  read_liberty $liberty
}
read_def $def
read_spef [string map [list CORNER [dict get $stdcell_corner $corner]] $spef]

# Clock-path limits as the SDC sets them
set clock_limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global clock_limits
  set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
  set objects [lindex $args end]
  if {"-clock_path" in $args || ("-data_path" ni $args && [string match *_p_Clock [lindex $objects 0]])} {
    foreach clock $objects {
      if {[string match *_p_Clock $clock]} {
        dict set clock_limits [get_name $clock] $value
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {![dict exists $clock_limits [get_name $clock]]} {
    fail "$label: the SDC sets no clock-path limit on [get_name $clock]"
  }
}

# Liberty limits: a pin's own max_transition, else its library's default
set liberty_limits [dict create]
foreach liberty [liberty_files $corner] {
  set channel [open $liberty]
  set default ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line - value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line - cell]} {
      set pin ""
      if {$default ne ""} {
        dict set liberty_limits $cell $default
      }
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)} $line - pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line - value]} {
      dict set liberty_limits $cell/$pin $value
    }
  }
  close $channel
}
proc liberty_limit {pin} {
  global liberty_limits
  set cell [get_property [$pin instance] ref_name]
  set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  foreach key [list $cell/$name $cell] {
    if {[dict exists $liberty_limits $key]} {
      return [dict get $liberty_limits $key]
    }
  }
  return ""
}

# Every pin of the clock network: tree buffers and inverters, gates, muxes and sinks
set tree [get_pins -hierarchical *]
set checked 0
set over {}
set worst_margin ""
foreach pin $tree {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  # The tighter of the clock-path limit and the pin's own
  set limit [liberty_limit $pin]
  set source liberty
  if {$limit eq ""} {
    fail "$label: no Liberty limit found for [get_full_name $pin]"
  }
  foreach clock [get_property $pin clocks] {
    set value [dict get $clock_limits [get_name $clock]]
    if {$value < $limit} {
      set limit $value
      set source "clock-path [get_name $clock]"
    }
  }
  incr checked
  if {$checked == 1 || $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  set margin [expr {$limit - $slew}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst [format "%s %.3f ns against %.3f ns (%s)" [get_full_name $pin] $slew $limit $source]
  }
  if {$margin < 0} {
    lappend over [list $margin [format "over  %s %.3f ns against %.3f ns (%s)" [get_full_name $pin] $slew $limit $source]]
  }
}
if {$checked == 0} {
  fail "$label: no clock-tree pin found"
}
puts "info  $label: worst pin $worst"
puts [format "info  %s: largest slew %.3f ns at %s" $label $worst_slew $worst_slew_pin]
foreach item [lrange [lsort -real -index 0 $over] 0 9] {
  puts [lindex $item 1]
}
if {[llength $over] > 0} {
  puts "FAIL  $label: [llength $over] of $checked clock-tree pins over their limit"
  exit 1
}
puts "pass  $label: $checked clock-tree pins within their limit"
