# Grid connectivity, and a Via4 from a Metal5 strap on every SRAM supply pin shape
set block [ord::get_db_block]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Via4 cuts on each supply net
foreach net {VDD VSS} {
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
        lappend vias($net) [$shape getBox]
      }
    }
  }
}

# Periphery and array pins on Metal4, in both bands of every macro
set missing 0
set shapes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr missing
      puts "No supply net on [$inst getName] [[$iterm getMTerm] getName]"
      continue
    }
    set net [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        incr shapes
        set joined 0
        foreach box $vias($net) {
          if {[$box intersects $rect]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          incr missing
          puts "No strap via on [$inst getName] [[$iterm getMTerm] getName] at [$rect xMin] [$rect yMin]"
        }
      }
    }
  }
}
if {$missing > 0} {
  utl::error FLW 941 "$missing SRAM supply pins or pin shapes lack a net or a Via4 from a Metal5 strap ($shapes shapes checked)"
}
puts "Grid: all $shapes SRAM supply pin shapes have a Via4 from a Metal5 strap"
