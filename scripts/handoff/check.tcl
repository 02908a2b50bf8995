# A stepping's hand-off views at one corner, read as a chip team would, against the port budgets
set package $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set design narok_irc
set work $::env(CHECK_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sdc_file $package/sdc/${design}_func_$corner.sdc
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Specification's budgets
# Ports, direction, clock and external delay in ns, counted from the mean clock arrival at the registers.
set periods {clk_core 7.142 clk_fab 10.0}
set budgets {
  sample_input  {smp_valid smp_data[*] smp_tag[*]}      input   clk_core 2.9
  sample_ready  {smp_ready}                             output  clk_core 2.9
  llr_output    {llr_valid llr_data[*] llr_tag[*]}      output  clk_core 3.2
  llr_ready     {llr_ready}                             input   clk_core 3.6
  fabric_input  {fab_in_data[*]}                        input   clk_fab  5.0
  fabric_output {fab_out_data[*]}                       output  clk_fab  5.5
}

# Unread inputs
# The two low bits of the subcarrier in the tag are never read, because the ingest needs only the RB,
# so the view has no arc at them.
set unread {smp_tag[4] smp_tag[5]}

# Package and kit views, nothing else of the project
foreach file [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $package/$design.lef \
    $kit/lib/sg13g2_stdcell_$corner.lib $package/lib/${design}_$corner.lib $sdc_file] {
  if {![file exists $file]} {
    fail "$file not found"
    exit 1
  }
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $package/$design.lef
read_liberty $kit/lib/sg13g2_stdcell_$corner.lib
read_liberty $package/lib/${design}_$corner.lib
set channel [open $package/lib/${design}_$corner.lib]
set liberty_text [read $channel]
close $channel

# Wrapper top
# Every port of the block goes to a top port of the same name, so the block's SDC applies unchanged.
set scalars {}
set ranges {}
foreach pin [get_lib_pins $design/$design/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ranges $base $index
    dict set bus_directions $base $direction
  } else {
    dict set scalars $name $direction
  }
}
foreach base [dict keys $ranges] {
  dict unset scalars $base
}
set declarations {}
set connections {}
dict for {name direction} $scalars {
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
dict for {base indices} $ranges {
  set indices [lsort -integer $indices]
  if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
    fail "bus $base has gaps"
  }
  lappend declarations "  [dict get $bus_directions $base] \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  lappend connections ".$base\($base\)"
}
set ports [concat [dict keys $scalars] [dict keys $ranges]]
set wrapper $work/${design}_top.v
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join [lsort -unique $ports] {, }]);"
puts $channel [join [lsort -unique $declarations] "\n"]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
set bits [expr {[dict size $scalars] + [llength [join [dict values $ranges]]]}]
puts "wrapper: $bits ports of $design wired to ${design}_top"

# The LEF abstract must have exactly the Liberty cell's signal pins
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set liberty_pins [concat [dict keys $scalars] [join [dict values [dict map {base indices} $ranges {
  lmap index $indices {string cat $base \[ $index \]}
}]]]]
if {[lsort $lef_pins] ne [lsort $liberty_pins]} {
  fail "the LEF's [llength $lef_pins] signal pins and the Liberty's $bits differ"
}

read_verilog $wrapper
link_design ${design}_top
read_sdc $sdc_file

# Constraints against the specification
# Each port delay is the budget plus or minus the block's clock arrival, and the min delay is the
# arrival alone, so max less min must give the budget back.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
dict for {clock period} $periods {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    fail "$clock is not created"
    continue
  }
  set found [get_property $clock_object period]
  if {abs($found - $period) > 0.0005} {
    fail "$clock period $found ns, the specification's is $period ns"
  }
  if {![regexp "set_clock_uncertainty -setup (\\S+) \\\[get_clocks $clock\\\]" $sdc_text -> setup] ||
      abs($setup - 0.03 * $period) > 0.0005} {
    fail "$clock setup uncertainty is not 3% of its period"
  }
}
if {![regexp {set_clock_uncertainty -hold 0.05 } $sdc_text]} {
  fail "hold uncertainty is not 50 ps"
}
if {![regexp {set_timing_derate -early 0.95\n} $sdc_text] || ![regexp {set_timing_derate -late 1.05\n} $sdc_text]} {
  fail "the derates are not 5% early and late"
}
foreach {group patterns direction clock budget} $budgets {
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  set delays {}
  foreach side {max min} {
    set pattern "$command -clock $clock -$side (\\S+) \\\[get_ports \\{?[string map {[ \\[ ] \\] * \\*} $patterns]\\}?\\\]"
    if {[regexp $pattern $sdc_text -> value]} {
      dict set delays $side $value
    }
  }
  if {[dict size $delays] != 2} {
    fail "$group: no max and min $command on $clock for $patterns"
  } elseif {abs([dict get $delays max] - [dict get $delays min] - $budget) > 0.0005} {
    fail "$group: the SDC gives [expr {[dict get $delays max] - [dict get $delays min]}] ns, the specification $budget ns"
  }
}

# Port paths
# Every port of the budgets must be timed for setup and hold, and every timed port must meet both.
proc port_slack {port side} {
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1000] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Whether the Liberty cell has any timing group on a pin, read from the file
proc has_arc {name} {
  set start [string first "pin(\"$name\")" $::liberty_text]
  if {$start < 0} {
    fail "$name is not in the Liberty view"
    return 0
  }
  set end [string first "pin(" $::liberty_text [expr {$start + 4}]]
  if {$end < 0} {
    set end [string length $::liberty_text]
  }
  expr {[string first "timing()" [string range $::liberty_text $start $end]] >= 0}
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return -
  }
  return [format %+.3f $slack]
}

puts [format "%-14s %5s %12s %12s" group ports "setup (ns)" "hold (ns)"]
set grouped {}
foreach {group patterns direction clock budget} $budgets {
  set worst {max "" min ""}
  set ports [get_ports $patterns]
  foreach port $ports {
    set name [get_name $port]
    lappend grouped $name
    if {$name in $unread} {
      if {[has_arc $name]} {
        fail "$name is listed as unread but has an arc in the view"
      }
      continue
    }
    foreach side {max min} {
      set slack [port_slack $port $side]
      if {$slack eq ""} {
        fail "$group: $name has no [expr {$side eq "max" ? "setup" : "hold"}] path"
      } elseif {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
  }
  puts [format "%-14s %5d %12s %12s" $group [llength $ports] [slack_text [dict get $worst max]] [slack_text [dict get $worst min]]]
  foreach side {max min} {
    if {[dict get $worst $side] ne "" && [dict get $worst $side] < 0} {
      fail "$group: [expr {$side eq "max" ? "setup" : "hold"}] slack [dict get $worst $side] ns"
    }
  }
}
foreach name $unread {
  puts [format "%-14s %5d %12s %12s" $name 1 unread unread]
}

# The other ports: reset and scan paths where this mode times them. The clocks are no data ports,
# and the test inputs are held by case analysis, so they have no path.
set held {scan_en test_mode}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $grouped || [dict exists $periods $name]} {
    continue
  }
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  if {$setup eq "" && $hold eq ""} {
    if {$name in $held} {
      puts [format "%-14s %5d %12s %12s" $name 1 held held]
    } else {
      fail "$name has no path"
    }
    continue
  }
  puts [format "%-14s %5d %12s %12s" $name 1 [slack_text $setup] [slack_text $hold]]
  foreach slack [list $setup $hold] {
    if {$slack ne "" && $slack < 0} {
      fail "$name: slack $slack ns"
    }
  }
}

if {$failures} {
  puts "HANDOFF CHECK FAIL [file tail $package] $corner: $failures failed"
  exit 1
}
puts "HANDOFF CHECK PASS [file tail $package] $corner"
