# Routing of a metal-only change: only the changed nets, every other net's wiring held

set helper [file join [file dirname [file normalize [info script]]] .. flow eco net_wiring.py]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set edited_def [file normalize $::env(ECO_DEF)]
set changed_file [file normalize $::env(ECO_CHANGED_NETS)]
set out_def [file normalize $::env(ECO_OUT_DEF)]
set out_odb [file normalize $::env(ECO_OUT_ODB)]
set work [file rootname $out_def].route
file mkdir $work
set routed_def [file join $work changed_nets.def]
set spliced_def [file join $work spliced.def]

set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}

# Finishing session
# Runs in a process of its own on the spliced DEF, because a session holds one design only.
if {[info exists ::env(ECO_ROUTE_FINISH)]} {
  read_def $spliced_def
  set failures {}

  set faults [check_wiring -verbose]
  if {$faults > 0} {
    lappend failures "$faults wiring faults (opens, dead ends, rings or joints), listed above"
  }

  set drc_report [file join $work drc.rpt]
  detailed_route -check_only -output_drc $drc_report
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    lappend failures "$violations routing violations, in $drc_report"
  }

  set changed {}
  set file [open $changed_file]
  foreach name [split [read $file] \n] {
    if {[string trim $name] ne ""} {
      lappend changed [string trim $name]
    }
  }
  close $file

  set antenna_report [file join $work antenna.rpt]
  check_antennas -report_file $antenna_report
  set report [open $antenna_report]
  set antenna_nets [regexp -all -inline -line {^Net: (\S+)} [read $report]]
  close $report
  set changed_antennas {}
  set held_antennas {}
  foreach {line name} $antenna_nets {
    if {$name in $changed} {
      lappend changed_antennas $name
    } else {
      lappend held_antennas $name
    }
  }
  if {[llength $changed_antennas] > 0} {
    lappend failures "antenna violations on changed nets, each needs a spare diode: [join $changed_antennas { }]"
  }
  if {[llength $held_antennas] > 0} {
    lappend failures "antenna violations on held nets: [join $held_antennas { }]"
  }

  set result_def [file join $work result.def]
  write_def $result_def
  if {[catch {exec $python $helper compare $edited_def $result_def --changed $changed_file >@ stdout 2>@ stderr}]} {
    lappend failures "wiring of held nets, cells, pins or grid differ from $edited_def"
  }

  foreach failure $failures {
    puts "ECO: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    puts "ECO: results left in $work"
    exit 1
  }
  file copy -force $result_def $out_def

  # A DEF holds no dont_touch, so the spares and their tie nets are held again for later steps
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  write_db $out_odb
  puts "ECO: [llength $changed] changed nets routed, no fault, violation or antenna, held nets unchanged"
  exit 0
}

# Routing session
read_def $edited_def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set changed {}
set file [open $changed_file]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 995 "Changed net $name is not in $edited_def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 996 "Changed net $name is a supply or special net"
  }
  set changed_net($name) 1
  lappend changed $net
}
close $file
puts "ECO: [llength $changed] changed nets"

# Old wiring of the changed nets
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Held nets as special wires
# The router moves regular wires of other nets to make way, also with dont_touch or FIXED wires;
# special wires it leaves. Their shapes only serve this session: the DEF splice below keeps each
# held net's own text, so their non-default rules and patches are not written back from here.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed_net([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] held nets"

# Routing set-up of the flow, up to Metal4 only
# Via4 and Metal5 then stay as in the base stepping, which saves a chip on that stepping two masks.
set_routing_layers -signal Metal2-Metal4
source [file join [file dirname [file normalize [info script]]] .. flow route.tcl]

# Route
# Antenna violations are cured with metal bridges only, because a diode would be an added cell.
set start [clock milliseconds]
global_route
set route [list detailed_route -droute_end_iter 64 -bridge_antennas -verbose 1 \
  -output_drc [file join $work route_drc.rpt]]
set routed [catch {tee -variable route_log $route} message]
puts "ECO: routed in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Pins shut in by held wires
# A held wire on Metal2 or below over a pin can leave the router no way in. The nets named here
# can be added to the changed nets, at the cost of rerouting them, or the change can take
# another spare.
if {$routed != 0} {
  set blocked {}
  foreach {line pin} [regexp -all -inline {No access point for (\S+) \(} $route_log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      lappend blocked $pin [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
    }
  }
  if {[llength $blocked] == 0} {
    utl::error FLW 998 "Detailed routing stopped: $message"
  }
  foreach {pin box} $blocked {
    set over {}
    foreach net $held {
      foreach special_wire [$net getSWires] {
        foreach special_box [$special_wire getWires] {
          if {[$special_box isVia]} {
            set via [$special_box getTechVia]
            if {$via eq "NULL"} {
              set via [$special_box getBlockVia]
            }
            set layer [$via getBottomLayer]
          } else {
            set layer [$special_box getTechLayer]
          }
          if {[$layer getRoutingLevel] <= 2 &&
              [$special_box xMax] > [$box xMin] && [$special_box xMin] < [$box xMax] &&
              [$special_box yMax] > [$box yMin] && [$special_box yMin] < [$box yMax]} {
            lappend over [$net getName]
          }
        }
      }
    }
    puts "ECO: FAIL no access to $pin, held wires over it: [join [lsort -unique $over] { }]"
  }
  exit 1
}
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 997 "The router added or removed cells ($cells before, [llength [$block getInsts]] after)"
}

# Changed nets alone, spliced into the edited DEF
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $routed_def
exec $python $helper splice $edited_def $routed_def --changed $changed_file -o $spliced_def >@ stdout 2>@ stderr

set ::env(ECO_ROUTE_FINISH) 1
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(ECO_THREADS) -exit [info script] \
    >@ stdout 2>@ stderr}]} {
  exit 1
}
exit 0
