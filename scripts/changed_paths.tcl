# Slack of the paths that a metal-only change touches: setup at slow and hold at fast into the
# output registers' D pins, on the base stepping's layout and on the changed one
# Environment: CHANGED_LAYOUTS ("NAME DEF SPEF_FOLDER" triples, SPEF_FOLDER holding sign-off's
# CORNER.spef files); optional LAYOUT_LEFS, SDC
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc [setting SDC constraints/narok_irc.sdc]
set lefs [setting LAYOUT_LEFS [concat \
  [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lef sg13g2_tech.lef] \
  [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef] \
  [lmap sram $srams {file join $kit sg13g2_sram lef $sram.lef}]]]
set corners {slow slow_1p08V_125C slow_1p08V_125C max fast fast_1p32V_m40C fast_1p32V_m55C min}

proc fail {message} {
  puts "FAIL  changed paths: $message"
  exit 1
}

# One layout at one corner in a process of its own
if {[info exists ::env(CHANGED_RUN)]} {
  lassign $::env(CHANGED_RUN) name def spef corner cells srams_corner check
  read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cells.lib]
  foreach sram $srams {
    read_liberty [file join $kit sg13g2_sram lib ${sram}_$srams_corner.lib]
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  set endpoints [get_pins -quiet {u_demap.u_skid.llr_data*/D u_demap.u_skid.llr_tag*/D}]
  if {[llength $endpoints] != 35} {
    fail "$name: [llength $endpoints] output register D pins, not 35"
  }
  set worst [lindex [find_timing_paths -to $endpoints -path_delay $check -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "$name $corner: no path to the output registers"
  }
  # A later search frees the paths of an earlier one, so their figures are taken now
  set worst_slack [get_property $worst slack]
  set worst_end [get_full_name [get_property $worst endpoint]]
  set low_bytes {}
  foreach pin $endpoints {
    if {[regexp {llr_data\\?\[(0|8|16|24)\\?\]} [get_full_name $pin]]} {
      lappend low_bytes $pin
    }
  }
  if {[llength $low_bytes] != 4} {
    fail "$name: [llength $low_bytes] D pins of the bytes' bit 0, not 4"
  }
  set low [lindex [find_timing_paths -to $low_bytes -path_delay $check -group_path_count 1] 0]
  if {$low eq ""} {
    fail "$name $corner: no path to the bytes' bit 0"
  }
  puts [format "result %s %s %s worst %.3f %s low_bytes %.3f %s" $name $corner [expr {$check eq "max" ? "setup" : "hold"}] \
    $worst_slack $worst_end [get_property $low slack] [get_full_name [get_property $low endpoint]]]
  exit 0
}

if {![info exists ::env(CHANGED_LAYOUTS)] || [llength $::env(CHANGED_LAYOUTS)] % 3 != 0 || [llength $::env(CHANGED_LAYOUTS)] == 0} {
  fail "CHANGED_LAYOUTS must hold NAME DEF SPEF_FOLDER triples"
}
set results {}
foreach {name def folder} $::env(CHANGED_LAYOUTS) {
  foreach {corner cells srams_corner check} $corners {
    set spef [file join $folder $cells.spef]
    foreach file [list $def $spef] {
      if {![file isfile $file]} {
        fail "$file not found"
      }
    }
    set ::env(CHANGED_RUN) [list $name $def $spef $corner $cells $srams_corner $check]
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
        || ![regexp -line {^result .*$} $output line]} {
      puts [join [lrange [split $output \n] end-5 end] \n]
      fail "$name $corner: the run ended without a result"
    }
    lappend results [lrange $line 1 end]
  }
}

puts [format "%-14s %-5s %-6s %10s  %-44s %10s" layout corner check "worst ns" "at" "bit 0 ns"]
foreach result $results {
  lassign $result name corner check - worst at - low
  puts [format "%-14s %-5s %-6s %+10.3f  %-44s %+10.3f" $name $corner $check $worst $at $low]
  if {$worst < 0 || $low < 0} {
    puts "FAIL  changed paths: $name $corner $check slack is negative"
    set failed 1
  }
}
exit [info exists failed]
