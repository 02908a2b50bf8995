# Spare flip-flops after the tree is built: off the configuration registers' leaves, which keep
# their free pins for stepping B's new flops, and then held like the other spares
set block [ord::get_db_block]
set leaf_limit 8

# A leaf is ungated when buffers and inverters alone lead from it to clk_core
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaves by net: sink count, centre, and whether a configuration register hangs on it
set leaves [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  set name [string map {\\ ""} [$inst getName]]
  lassign [$clock_pin getAvgXY] - x y
  if {![dict exists $leaves $net]} {
    dict set leaves $net {0 0 0 0}
  }
  lassign [dict get $leaves $net] sinks sum_x sum_y configuration
  if {[string match u_config.* $name]} {
    set configuration 1
  }
  dict set leaves $net [list [expr {$sinks + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] $configuration]
  if {[string match spare_* $name]} {
    lappend spare_flops $inst
  }
}

set moved 0
foreach flop $spare_flops {
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  if {![lindex [dict get $leaves $net] 3]} {
    continue
  }
  lassign [$clock_pin getAvgXY] - x y
  set best ""
  set best_distance 0
  dict for {leaf entry} $leaves {
    lassign $entry sinks sum_x sum_y configuration
    if {$configuration || $sinks >= $leaf_limit || ![ungated_leaf $leaf]} {
      continue
    }
    set distance [expr {abs($sum_x / $sinks - $x) + abs($sum_y / $sinks - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "Spares: no ungated leaf with room for [$flop getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lassign [dict get $leaves $best] sinks sum_x sum_y configuration
  dict set leaves $best [list [expr {$sinks + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] 0]
  lassign [dict get $leaves $net] sinks sum_x sum_y configuration
  dict set leaves $net [list [expr {$sinks - 1}] [expr {$sum_x - $x}] [expr {$sum_y - $y}] 1]
  incr moved
}

# The tree builder is done with them, so the spare flip-flops are now held as well
foreach flop $spare_flops {
  $flop setDoNotTouch 1
}
puts "Spares: [llength $spare_flops] flip-flops on the tree, $moved moved off configuration leaves, all held"
