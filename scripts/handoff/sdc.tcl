# Plain SDC of one mode and corner, written by running the block's SDC with its commands recorded

# Arguments; the arrivals are clock names and mean register clock arrivals in ns
lassign $argv source_sdc mode corner arrivals out_sdc
if {$out_sdc eq ""} {
  puts stderr "usage: tclsh sdc.tcl SOURCE MODE CORNER ARRIVALS OUT"
  exit 2
}
set source_path [file normalize $source_sdc]
set channel [open $source_path]
set source_lines [split [read $channel] "\n"]
close $channel

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set output {}
set emitted_lines {}
set clocks_done 0
set clock_count 0

# Comments above a command
# Short labels are kept wherever they stand. A sentence is kept only when no block boundary stands
# between it and the command, because one above an if explains the branch that another mode takes.
# Blocks that end above the command, and the other branches of its own if, are passed over whole.
proc comments_above {line} {
  set found {}
  set crossed_block 0
  set depth 0
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines $index]]
    set closes [expr {[string index $text 0] eq "\}"}]
    set opens [expr {[string index $text end] eq "\{" && [string index $text 0] ne "#"}]
    if {$depth > 0} {
      if {$opens && !$closes} {
        incr depth -1
      } elseif {$closes && !$opens} {
        incr depth
      }
      continue
    }
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set words [llength [regexp -all -inline {\S+} $text]]
      set label [expr {$words <= 6 && [string index $text end] ne "."}]
      if {($label || !$crossed_block) && $index ni $::emitted_lines} {
        set found [linsert $found 0 [list $index $text]]
      }
      continue
    }
    if {$closes} {
      set depth 1
      set crossed_block 1
      continue
    }
    if {$opens} {
      set crossed_block 1
      continue
    }
    if {[regexp {^set\s} $text]} {
      continue
    }
    break
  }
  return $found
}

# Object queries stay as text
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers current_design} {
  proc $query {args} "return \[format {\[%s\]} \[join \[list $query {*}\[lmap word \$args {word_text \$word}\]\]\]\]"
}

proc word_text {word} {
  if {[string match {\[*\]} $word] || [regexp {^[-\w.:/]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc number_text {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.6f $value]
    set value [string trimright [string trimright $value 0] .]
  }
  return $value
}

# Helper of the sign-off command, replaced by numbers
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "sdc.tcl: $path is sourced, which a plain SDC can't follow"
  }
}

proc mean_arrival {clock} {
  if {![dict exists $::arrivals $clock]} {
    error "sdc.tcl: no clock arrival given for $clock"
  }
  return [format %.3f [dict get $::arrivals $clock]]
}

proc at_mean_arrival {clock} {
  mean_arrival $clock
  return [list -clock $clock -reference_pin "@mean:$clock"]
}

proc mean_clock_arrival {clock {corner ""}} {
  return [mean_arrival $clock]
}

# A delay against the mean arrival becomes a delay against the clock edge, with the arrival
# rounded to the picosecond.
proc port_delay {command words} {
  set flags {}
  set positional {}
  set mean ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        lappend flags $word [lindex $words [incr index]]
      }
      -reference_pin {
        set pin [lindex $words [incr index]]
        if {![string match @mean:* $pin]} {
          error "sdc.tcl: $command names the reference pin $pin"
        }
        set mean [mean_arrival [string range $pin 6 end]]
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {$mean eq ""} {
    emit $command $words
    return
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides [lmap side {-max -min} {expr {$side in $flags ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set value [expr {$delay + $sign * $mean}]
    set side_flags [lmap flag $flags {expr {$flag in {-max -min} ? [continue] : $flag}}]
    emit $command [list {*}$side_flags $side [format %.3f $value] $objects]
  }
}

proc source_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::source_path} {
      return [dict get $frame line]
    }
  }
  return 0
}

proc emit {command words} {
  if {$command eq "create_clock"} {
    incr ::clock_count
  }
  if {!$::clocks_done && $command ni {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}} {
    set ::clocks_done 1
    lappend ::output "set_propagated_clock \[all_clocks\]"
  }
  set line [source_line]
  foreach comment [comments_above $line] {
    lassign $comment index text
    if {[string trim [lindex $::source_lines [expr {$index - 1}]]] eq "" && [lindex $::output end] ne ""} {
      lappend ::output ""
    }
    lappend ::output $text
    lappend ::emitted_lines $index
  }
  lappend ::output [join [list $command {*}[lmap word $words {number_text [word_text $word]}]]]
}

# Recorded commands
foreach command {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_drive set_input_transition
  set_load set_max_fanout set_max_transition set_max_capacitance set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_propagated_clock group_path
} {
  proc $command {args} "emit $command \$args"
}
proc set_input_delay {args} {
  port_delay set_input_delay $args
}
proc set_output_delay {args} {
  port_delay set_output_delay $args
}

# Anything else is refused, so that no constraint is dropped unseen. A bus index left unbraced
# (scan_in[8]) reads as a command, and stays an index, as in OpenSTA.
rename unknown tcl_unknown
proc unknown {command args} {
  if {[regexp {^(\d+(:\d+)?|\*)$} $command] && ![llength $args]} {
    return "\[$command\]"
  }
  error "sdc.tcl: $command is not an SDC command that this script can write"
}

# Run the block's SDC
if {[catch {tcl_source $source_path} problem]} {
  puts stderr $::errorInfo
  exit 1
}
if {!$clock_count} {
  puts stderr "sdc.tcl: $source_sdc created no clock"
  exit 1
}

# Header and file
set arrival_text [join [lmap {clock time} $arrivals {format "%s %.3f ns" $clock $time}] ", "]
set header [list \
  "# Generated from $source_sdc by scripts/handoff/sdc.tcl for the $mode mode at the $corner corner" \
  "# Plain SDC in ns and pF, for any timer, with no mode variable or helper script." \
  "# Port delays count from the clock edge at the block's clock pin. Each includes the block's mean" \
  "# clock arrival at its registers at this corner as sign-off measured it ($arrival_text)," \
  "# so the budgets still count from that arrival." \
  ""]
set channel [open $out_sdc w]
puts $channel [join [concat $header $output] "\n"]
close $channel
