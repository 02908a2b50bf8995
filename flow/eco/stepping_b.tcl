# Stepping B's diagonal load, built into stepping A's routed database

source [file join [file dirname [info script]] .. plan.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}

# Routing set-up of the flow
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
source [file join [file dirname [info script]] .. route.tcl]

remove_fillers
global_route -start_incremental
set start_insts {}
foreach inst [$block getInsts] {
  lappend start_insts $inst
}

# Registers by RTL name
# Names in the database carry the register's cell type after a dollar sign and escaped brackets.
array set register {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set register([lindex [split $name \$] 0]) $inst
}

proc register_inst {name} {
  global register
  if {![info exists register($name)]} {
    utl::error FLW 960 "No register $name in the start database"
  }
  return $register($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc q_net {name} {
  return [pin_net [register_inst $name] Q]
}

proc d_net {name} {
  return [pin_net [register_inst $name] D]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Boolean function of a cell's output, evaluated in Tcl
proc cell_value {master values} {
  set lib_cell [get_lib_cells */[$master getName]]
  set function ""
  foreach port [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $port direction] eq "output"} {
      set function [get_property $port function]
    }
  }
  set expression [string map {! "!" + " || " * " && " ^ " ^ "} $function]
  foreach {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr "$expression"]
}

# Net through buffers back to its source
proc source_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# The accepted-packet strobe
# Stepping A's netlist keeps no net of that name. It is the one source that the logic in front of
# write_pulse and of respond_issue shares, and it must enter both as a term that forces the
# register to 0. Synthesis may reach the gates through inverters, so chains of buffers and
# inverters are followed with their polarity, and the net taken is the strobe's complement.
proc is_buffer_or_inverter {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# Nets from a net back through buffers and inverters, each with its inversion against the first
proc chain_of {net} {
  set chain [list [list $net 0]]
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]]} {
      return $chain
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [pin_net [$driver getInst] A]
    lappend chain [list $net $parity]
  }
}

# The gate in front of a register's D, its output's inversion, and each input's chain
proc input_chains {net} {
  set chain [chain_of $net]
  lassign [lindex $chain end] gate_net out_parity
  set inst [[driver_of $gate_net] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [chain_of [$iterm getNet]]
    }
  }
  return [list $inst $out_parity $inputs]
}

# Whether a pin at this value holds the register's D at 0 for every value of the other inputs
proc forces_zero {inst out_parity pin value inputs} {
  set others [lsearch -all -inline -not [dict keys $inputs] $pin]
  set count [llength $others]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [list $pin $value]
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend values [lindex $others $bit] [expr {($code >> $bit) & 1}]
    }
    if {[cell_value [$inst getMaster] $values] != $out_parity} {
      return 0
    }
  }
  return 1
}

lassign [input_chains [d_net u_ingest.u_parser.write_pulse]] write_gate write_parity write_inputs
lassign [input_chains [d_net u_ingest.u_parser.respond_issue]] respond_gate respond_parity respond_inputs
set candidates {}
dict for {write_pin write_chain} $write_inputs {
  lassign [lindex $write_chain end] source write_source_parity
  dict for {respond_pin respond_chain} $respond_inputs {
    lassign [lindex $respond_chain end] other respond_source_parity
    if {$source ne $other} {
      continue
    }
    # Source values that hold both registers at 0
    foreach value {0 1} {
      if {[forces_zero $write_gate $write_parity $write_pin [expr {$value ^ $write_source_parity}] $write_inputs]
          && [forces_zero $respond_gate $respond_parity $respond_pin [expr {$value ^ $respond_source_parity}] $respond_inputs]} {
        lappend candidates [list $source $value [concat $write_chain $respond_chain]]
      }
    }
  }
}
if {[llength $candidates] != 1} {
  utl::error FLW 962 "Expected one source shared by write_pulse's and respond_issue's logic that holds both at 0, found [llength $candidates]"
}

# The strobe's complement is 1 where the source holds both registers at 0
lassign [lindex $candidates 0] source value chains
set accept_n "NULL"
foreach entry [concat [list [list $source 0]] $chains] {
  lassign $entry net -
  lassign [lindex [chain_of $net] end] root to_source
  if {$root eq $source && $to_source == [expr {1 - $value}]} {
    set accept_n $net
    break
  }
}
if {$accept_n eq "NULL"} {
  utl::error FLW 963 "No net on the chains from [$source getName] is the accepted-packet strobe's complement"
}
puts "ECO: accepted-packet strobe is the complement of [$accept_n getName]"

# Delta netlist
set text [read [open $::env(ECO_DELTA)]]
set cells {}
foreach {- master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim [string map {\\ ""} $net]]
  }
  lappend cells [list $master [string map {\\ ""} $name] $connections]
}
if {[regexp {\n\s*assign\s} $text]} {
  utl::error FLW 964 "The delta netlist has assign statements, which this script does not build"
}
puts "ECO: [llength $cells] cells in the delta netlist"

# Delta ports on the start database
array set port_net {}
set port_net(rst_n) [pin_net [register_inst u_config.latched_alpha\[0\]] RESET_B]
# The reset tree's nets are held against changes. The leaf that the new registers join is let go
# until the repair has buffered it past the fanout limit, and is held again after it.
$port_net(rst_n) setDoNotTouch 0
set port_net(accept_n) $accept_n
set port_net(control_format) [q_net u_ingest.u_parser.control_format\[0\]]
foreach name {write_pulse respond_issue respond_late} {
  set port_net($name) [q_net u_ingest.u_parser.$name]
}
set port_net(held_valid) [q_net u_demap.u_skid.held_valid]
set port_net(desc_latch) [q_net u_ingest.desc_latch]
for {set bit 0} {$bit < 8} {incr bit} {
  set port_net(address\[$bit\]) [q_net u_ingest.u_parser.address\[$bit\]]
  set port_net(action_address\[$bit\]) [q_net u_ingest.u_parser.action_address\[$bit\]]
  set port_net(action_wdata\[$bit\]) [q_net u_ingest.u_parser.action_wdata\[$bit\]]
}
for {set bit 0} {$bit < 2} {incr bit} {
  set port_net(queue_count\[$bit\]) [q_net u_ingest.u_parser.queue_count\[$bit\]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set port_net(staged_entry\[$bit\]) [q_net u_solver.staged_entry\[$bit\]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set port_net(staged_re\[$bit\]) [q_net u_solver.staged\[$bit\]]
}

# Changed registers: the old D net becomes the delta's input, a new net its output
set retarget [list u_ingest.u_parser.write_pulse write_pulse_next u_ingest.u_parser.action_error action_error_next]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend retarget u_ingest.u_parser.queue_head\[$bit\] queue_head_next\[$bit\]
  lappend retarget u_ingest.u_parser.queue_tail\[$bit\] queue_tail_next\[$bit\]
}
set new_d {}
foreach {name output} $retarget {
  set input [string map {_next _next_a} $output]
  set port_net($input) [d_net $name]
  set port_net($output) [odb::dbNet_create $block eco_b_$output]
  lappend new_d [register_inst $name] $port_net($output)
}

# Loads of the staged real part move to the loaded diagonal
# Where the layout buffers a staged bit, the buffer's input moves like any other load, so the
# adder's output drives the root of that bit's tree. The buffers stay as sized for their loads,
# which costs no cell and moves nothing, where taking the loads out from behind them would leave
# dead buffers and long new wires. A scan input behind such a buffer goes back onto the register's
# Q net, because the chain must still see the register and not the loaded diagonal.
proc buffer_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_cell $inst]} {
      set loads [concat $loads [tree_loads [pin_net $inst X]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set moved_loads {}
set rehomed_scan {}
set rewired_nets {}
set buffered_bits 0
for {set bit 0} {$bit < 32} {incr bit} {
  set staged $port_net(staged_re\[$bit\])
  set port_net(diagonal_re\[$bit\]) [odb::dbNet_create $block eco_b_diagonal_re\[$bit\]]
  set buffered 0
  foreach iterm [$staged getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set load [$iterm getInst]
    if {[buffer_cell $load]} {
      set scan {}
      set function 0
      foreach leaf [tree_loads [pin_net $load X]] {
        if {[[$leaf getMTerm] getName] eq "SCD"} {
          lappend scan $leaf
        } else {
          incr function
        }
      }
      if {$function == 0} {
        continue
      }
      foreach leaf $scan {
        lappend rehomed_scan $leaf $staged
        dict set rewired_nets [[$leaf getNet] getName] [$leaf getNet]
      }
      set buffered 1
    }
    lappend moved_loads $iterm $port_net(diagonal_re\[$bit\])
  }
  incr buffered_bits $buffered
}
puts "ECO: $buffered_bits staged bits buffered, [expr {[llength $rehomed_scan] / 2}] scan inputs back on their register"

# Register names of the reference netlist
# The new flops take the names that the resynthesized RTL gives them, so that sign-off pairs them.
set reference [read [open $::env(ECO_REFERENCE)]]
array set flop_name {}
foreach {- name} [regexp -all -inline {\n\s*sg13g2_dfrbpq_1\s+\\(u_config\.(?:diag_load|latched_diag_load)\[\d\]\$\S+)} $reference] {
  set base [lindex [split $name \$] 0]
  set flop_name([string range $base [string length u_config.] end]) $name
}
if {[array size flop_name] != 16} {
  utl::error FLW 966 "Expected 16 diagonal-load registers in the reference netlist, found [array size flop_name]"
}

# Cells
array set local_net {}
proc delta_net {name} {
  global port_net local_net block
  if {[info exists port_net($name)]} {
    return $port_net($name)
  }
  if {![info exists local_net($name)]} {
    set local_net($name) [odb::dbNet_create $block eco_b_net_[array size local_net]]
  }
  return $local_net($name)
}

set scan_twin [dict create {*}$plan(scan_twin)]
set new_insts {}
set new_flops {}
set index 0
foreach cell $cells {
  lassign $cell master name connections
  if {[dict exists $scan_twin $master]} {
    set base [lindex [split $name \$] 0]
    if {![info exists flop_name($base)]} {
      utl::error FLW 967 "Register $base has no name in the reference netlist"
    }
    # the database escapes the brackets of bit-blasted names, as stepping A's registers show
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [string map {[ \\[ ] \\]} $flop_name($base)]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_b_cell_$index]
    incr index
  }
  lappend new_insts $inst
  foreach {pin net} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    if {$pin eq "Q" && [dict exists $scan_twin $master]} {
      set q [delta_net $net]
      $q rename [lindex [split [$inst getName] \$] 0]
    }
    [$inst findITerm $pin] connect [delta_net $net]
  }
}
puts "ECO: [llength $new_insts] cells created, [llength $new_flops] of them flops"

foreach {inst net} $new_d {
  set d [$inst findITerm D]
  $d disconnect
  $d connect $net
}
foreach {iterm net} [concat $moved_loads $rehomed_scan] {
  $iterm disconnect
  $iterm connect $net
}
puts "ECO: [expr {[llength $new_d] / 2}] D pins and [expr {[llength $moved_loads] / 2}] loads moved to new nets"

# Places
# Each new cell goes to the middle of the pins that it connects to, existing ones fixed and new
# ones where the previous round put them, over twenty rounds. Nets of more than 40 pins, such as
# the reset, say nothing of where a cell belongs and are left out.
proc net_pins_centre {net skip} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  return [list $x $y $count]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
array set place {}
foreach inst $new_insts {
  set place([$inst getName]) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] free]
}

proc spread_new_cells {rounds} {
  global new_insts new_names place
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_insts {
      set name [$inst getName]
      if {[lindex $place($name) 2] eq "fixed"} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
          continue
        }
        lassign [net_pins_centre $net $new_names] net_x net_y net_count
        incr x $net_x
        incr y $net_y
        incr count $net_count
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne $name && [dict exists $new_names $other_name]} {
            incr x [lindex $place($other_name) 0]
            incr y [lindex $place($other_name) 1]
            incr count
          }
        }
      }
      if {$count > 0} {
        set place($name) [list [expr {$x / $count}] [expr {$y / $count}] free]
      }
    }
  }
}

spread_new_cells 20

# Clock leaves
# The new flops join the ungated clk_core leaves that clock the configuration registers, up to
# the kit's fanout limit of eight on each leaf. Stepping A keeps at least 16 free pins on them.
proc ungated_core_leaf {net} {
  set visited 0
  while {$visited < 64} {
    incr visited
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

set flop_masters {}
dict for {plain scan} $scan_twin {
  dict set flop_masters $plain 1
  dict set flop_masters $scan 1
}
set leaf_limit 8
set leaves {}
set free_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set only_flops 1
  set configuration 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![dict exists $flop_masters [[$inst getMaster] getName]]} {
      set only_flops 0
    }
    if {[string match u_config.* [string map {\\ ""} [$inst getName]]]} {
      set configuration 1
    }
    incr sinks
  }
  if {$only_flops && $configuration && [ungated_core_leaf $net]} {
    lassign [net_pins_centre $net {}] x y count
    lappend leaves [list $net $sinks [expr {$x / $count}] [expr {$y / $count}]]
    incr free_pins [expr {max(0, $leaf_limit - $sinks)}]
  }
}
puts "ECO: [llength $leaves] ungated clk_core leaves of the configuration registers, $free_pins free pins"
if {$free_pins < [llength $new_flops]} {
  utl::error FLW 969 "The configuration registers' leaves have $free_pins free pins for [llength $new_flops] new flops"
}

# The descriptor copies pick first, because they start the load stage's new paths; the register
# itself only feeds them and the read-back.
set copies {}
set others {}
foreach flop $new_flops {
  if {[string match *latched_diag_load* [$flop getName]]} {
    lappend copies $flop
  } else {
    lappend others $flop
  }
}
set by_timing [concat $copies $others]
foreach flop $by_timing {
  lassign $place([$flop getName]) x y
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] net sinks leaf_x leaf_y
    if {$sinks >= $leaf_limit} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 968 "No clock leaf with room for [$flop getName]"
  }
  lassign [lindex $leaves $best] net sinks leaf_x leaf_y
  [$flop findITerm CLK] connect $net
  lset leaves $best 1 [expr {$sinks + 1}]
  set place([$flop getName]) [list $leaf_x $leaf_y fixed]
  puts [format "ECO: %s on %s, %.0f um from its place" [$flop getName] [$net getName] [expr {$best_distance / double($micron)}]]
}
spread_new_cells 20

# Scan
# The new flops go two to a core chain, so that the chains stay balanced: the flops are ordered
# along a short path and cut into pairs, and each pair goes in front of the nearest register of
# a chain that has none yet. Chains are traced from scan_in through buffers and delay cells.
proc scan_successor {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst X]
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 970 "[llength $found] scan inputs follow one register"
  }
  return [lindex $found 0]
}

array set chain_registers {}
for {set index 0} {$index < $plan(core_chains)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain_registers($index) {}
  while {[set inst [scan_successor $net]] ne ""} {
    lappend chain_registers($index) $inst
    set net [pin_net $inst Q]
  }
  if {[llength $chain_registers($index)] == 0} {
    utl::error FLW 971 "Core chain $index has no register"
  }
}

set first [lindex $new_flops 0]
lassign $place([$first getName]) x y
set remaining $new_flops
set order {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance -1
  for {set i 0} {$i < [llength $remaining]} {incr i} {
    lassign $place([[lindex $remaining $i] getName]) flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set flop [lindex $remaining $best]
  lappend order $flop
  set remaining [lreplace $remaining $best $best]
  lassign $place([$flop getName]) x y
}
if {[llength $order] != 2 * $plan(core_chains)} {
  utl::error FLW 972 "Expected [expr {2 * $plan(core_chains)}] new flops, found [llength $order]"
}

set free_chains [lsort -integer [array names chain_registers]]
foreach {flop_a flop_b} $order {
  lassign $place([$flop_a getName]) x y
  set best_chain -1
  set best_distance -1
  foreach index $free_chains {
    foreach inst $chain_registers($index) {
      lassign [$inst getLocation] reg_x reg_y
      set distance [expr {abs($reg_x - $x) + abs($reg_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_chain $index
        set best_distance $distance
        set next_register $inst
      }
    }
  }
  set free_chains [lsearch -all -inline -not -exact $free_chains $best_chain]
  set scan_net [pin_net $next_register SCD]
  [$next_register findITerm SCD] disconnect
  set previous $scan_net
  foreach flop [list $flop_a $flop_b] {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect [pin_net $next_register SCE]
    set previous [pin_net $flop Q]
  }
  [$next_register findITerm SCD] connect $previous
  puts [format "ECO: chain %d takes two flops ahead of %s, %.0f um away" $best_chain [$next_register getName] [expr {$best_distance / double($micron)}]]
}

# Placement
# Start cells are locked, so the legalizer moves only new cells. A new cell inside a placement
# region joins it, since the legalizer keeps non-members out.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL" && [$region getRegionType] eq "INCLUSIVE"} {
    lappend regions $group [lindex [$region getBoundaries] 0]
  }
}
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {group box} $regions {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      break
    }
  }
}
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

set moved 0
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO: new cells legalized at most %.1f um from their places" [expr {$moved / double($micron)}]]

# Repair of the added logic
# Start cells and every net that the ECO did not touch are held, so that the repairs size and
# buffer only the new logic and the nets that it joined. The start cells also stay locked, since
# the repairs otherwise make room for their buffers by moving neighbours, clock buffers too.
# The constraints are read as after the tree, so that port budgets count from it as at sign-off,
# and in the functional mode. Read as before the tree, every port missed by its insertion delay
# (llr_data by 0.7 ns, hold at the inputs by 2.2 ns), and the repair took back each of its setup
# fixes for the hold that they seemed to cost.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach {inst net} $new_d {
  dict set touched [[[$inst findITerm D] getNet] getName] 1
}
# The reset tree is held already and stays so; only what is held here is let go afterwards.
set held_insts {}
foreach inst $start_insts {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.2
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
# The repairs rebuild some of the new logic, so the new cells are found again: every start cell
# is held at this point.
set new_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend new_insts $inst
  }
}
puts "ECO: the repairs added [expr {[llength [$block getInsts]] - $before}] cells"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
$port_net(rst_n) setDoNotTouch 1
check_placement

# Routing of every net that changed
set changed {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach {inst net} $new_d {
  dict set changed [[[$inst findITerm D] getNet] getName] [[$inst findITerm D] getNet]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set changed [$port_net(staged_re\[$bit\]) getName] $port_net(staged_re\[$bit\])
}
dict for {name net} $rewired_nets {
  dict set changed $name $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets to route"
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

set added [expr {[llength [$block getInsts]] - [llength $start_insts]}]
puts "ECO: [llength $new_insts] cells added ($added instances more, fill cells included)"
write_db $::env(ECO_OUT)
