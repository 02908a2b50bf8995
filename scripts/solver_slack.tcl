# Setup slack of the solver loop's two stages and of its covariance load stage, at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
# Wires from the placement, or from LAYOUT_SPEF on a routed layout; a netlist alone has none
if {[info exists ::env(LAYOUT_DEF)]} {
  read_def $::env(LAYOUT_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design narok_irc
}

set ::SIGNOFF_MODE func
if {[info exists ::env(LAYOUT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/narok_irc.sdc
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(LAYOUT_DEF)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Stages
# The loop's middle registers end stage 1; every other register of the loop (the register file and
# the issue registers) ends stage 2 and starts stage 1.
set loop u_solver.u_loop
set middle {}
set others {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match "$loop.*" $name]} continue
  if {[regexp {^u_solver\.u_loop\.(middle_|rsq_q|destination_q|u_seed\.)} $name]} {
    lappend middle $cell
  } else {
    lappend others $cell
  }
}
puts "loop registers: [llength $middle] in the middle, [llength $others] others"
set load_from [get_cells u_solver.staged*]

proc worst {label from to} {
  if {$to eq ""} {
    set paths [find_timing_paths -from $from -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} {
    puts "FAIL $label: no path"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-28s slack %7.3f ns  to %s" $label $slack [get_full_name [get_property $path endpoint]]]
  return $slack
}

set stage1 [worst "loop stage 1" $others $middle]
set stage2 [worst "loop stage 2" $middle $others]
set load [worst "covariance load stage" $load_from ""]
report_checks -from $others -to $middle -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -from $middle -to $others -path_delay max -digits 3 -fields {fanout cap slew}
report_checks -from $load_from -path_delay max -digits 3 -fields {fanout cap slew}

# Both loop stages must close, and the load stage keeps 2 ns for stepping B's diagonal load.
set failures 0
foreach {label slack least} [list "loop stage 1" $stage1 0.0 "loop stage 2" $stage2 0.0 "covariance load stage" $load 2.0] {
  if {$slack < $least} {
    puts [format "FAIL %s: %.3f ns, at least %.1f wanted" $label $slack $least]
    incr failures
  }
}
exit [expr {$failures > 0}]
