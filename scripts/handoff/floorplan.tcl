# Pin order and floorplan tables of a final layout, for the hand-off
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set out $::env(TABLE_DIR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}

# Names as the netlist and the timing reports print them, without the DEF's escapes
proc plain {name} {
  string map {\\ ""} $name
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc write_table {name header rows} {
  set path [expr {$name eq "pins.csv" ? $::env(PIN_TABLE) : [file join $::out $name]}]
  set channel [open $path w]
  puts $channel [join $header ,]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
  puts "$name: [llength $rows] rows"
}

# Signal pins, by edge and position along it
# Positions count from the edge's lower or left end; width is along the edge, depth into the block.
set pins {}
set supply {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [string tolower [$bterm getIoType]]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply [list [$bterm getName] [[$box getTechLayer] getName] {*}[box_um $box]]
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins; one shape is expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] lies on no edge of the die"
  }
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set width [$box getDY]
    set depth [$box getDX]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set width [$box getDX]
    set depth [$box getDY]
  }
  lappend pins [list [$bterm getName] $direction $edge $layer [um $position] [um $width] [um $depth]]
}
set edge_order {west 0 north 1 east 2 south 3}
set pins [lsort -command {apply {{a b} {
  set by_edge [expr {[dict get $::edge_order [lindex $a 2]] - [dict get $::edge_order [lindex $b 2]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  return [expr {[lindex $a 4] < [lindex $b 4] ? -1 : ([lindex $a 4] > [lindex $b 4] ? 1 : 0)}]
}}} $pins]
write_table pins.csv {port direction edge layer position_um width_um depth_um} $pins
write_table supply_pins.csv {net layer x0_um y0_um x1_um y1_um} [lsort -index 2 -real [lsort -index 0 $supply]]

# Outline
write_table outline.csv {area x0_um y0_um x1_um y1_um} [list \
  [list die {*}[box_um $die]] [list core {*}[box_um $core]]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set status [string map {FIRM fixed LOCKED fixed COVER cover PLACED placed} [$inst getPlacementStatus]]
  lappend macros [list [plain [$inst getName]] [[$inst getMaster] getName] {*}[box_um $box] [$inst getOrient] $status]
}
write_table macros.csv {instance master x0_um y0_um x1_um y1_um orientation status} [lsort -index 0 $macros]

# Placement regions and channels
# The channels between facing macros are fenced regions; the others hold their units' cells.
set regions {}
foreach region [$block getRegions] {
  set name [$region getName]
  set kind [expr {[string match *_channel_* $name] ? "channel" : "region"}]
  set cells 0
  foreach group [$region getGroups] {
    incr cells [llength [$group getInsts]]
  }
  foreach box [$region getBoundaries] {
    lappend regions [list $name $kind [string tolower [$region getRegionType]] {*}[box_um $box] $cells]
  }
}
write_table regions.csv {name kind type x0_um y0_um x1_um y1_um cells} [lsort -index 0 $regions]

# Keep-outs
# Each placement blockage is listed with the macros that it covers.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set covered {}
  foreach macro $macros {
    lassign $macro name - x0 y0 x1 y1
    if {$x0 < [um [$box xMax]] && $x1 > [um [$box xMin]] && $y0 < [um [$box yMax]] && $y1 > [um [$box yMin]]} {
      lappend covered $name
    }
  }
  set kind [expr {[$blockage isSoft] ? "soft placement blockage" : "placement blockage"}]
  lappend keepouts [list $kind - {*}[box_um $box] [join $covered " "]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepouts [list "routing obstruction" [[$box getTechLayer] getName] {*}[box_um $box] -]
}
# A halo holds its margins on each side, so its box is the instance's grown by them.
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list halo - [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] \
    [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]] [plain [$inst getName]]]
}
write_table keepouts.csv {kind layer x0_um y0_um x1_um y1_um macros} $keepouts
