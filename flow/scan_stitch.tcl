# Scan chains stitched by location: eight on clk_core and one on clk_fab, scan_in[i] to scan_out[i]
global plan
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order: bands of the given width across the axis, swept one way and back
proc sweep {insts band axis} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    if {$axis eq "x"} {
      set lane [expr {$x / $band}]
      set along $y
    } else {
      set lane [expr {-$y / $band}]
      set along $x
    }
    lappend keyed [list $lane [expr {$lane % 2 ? $along : -$along}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is driven through buffers from a tie cell, or from the chain of an earlier
# stitch; the chain takes that driver's place. The walk back from the port follows only buffers that
# serve the port alone, because a chain's last flop may also feed logic through a shared buffer, and
# that logic must keep its driver.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set port [$bterm getNet]
  set load ""
  while {$port ne "NULL"} {
    set driver ""
    set readers [llength [$port getBTerms]]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers != 1 || $driver eq "" || ![string match *_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set load [$driver findITerm A]
    set port [$load getNet]
  }
  if {$load eq ""} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $load disconnect
    $load connect $net
  }
}

# Domains
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core {lappend core_flops $inst}
    clk_fab {lappend fabric_flops $inst}
    default {utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock'"}
  }
}

# Eight strips of equal count from the top for clk_core, swept west to east; clk_fab's bands row by row
set core_flops [lmap item [lsort -integer -decreasing -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 1] $inst}]] {lindex $item 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $plan(core_chains)} {incr chain} {
  set first [expr {$chain * $count / $plan(core_chains)}]
  set last [expr {($chain + 1) * $count / $plan(core_chains) - 1}]
  lappend chains [sweep [lrange $core_flops $first $last] [expr {40 * $micron}] x]
}
lappend chains [sweep $fabric_flops [expr {20 * $micron}] y]

# Stitch
set index 0
foreach chain $chains {
  if {[synchronizer_first [lindex $chain end]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }
  drive_port $block "scan_out\[$index\]" $previous
  puts "Scan: chain $index has [llength $chain] flops"
  incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match *tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
