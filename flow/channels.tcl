# Channels between facing macros, opened for the clock tree and repairs and closed after them

# The legalizer pushes every later cell that is not a member out of an exclusive region, so clock
# leaves, hold buffers and repair buffers of the macro pins would end up far from the pins, with
# slow edges there. From the clock tree to the end of global routing the channels are therefore no
# regions, and their boxes wait in a property of the block.
proc open_channels {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match *_channel_* [$region getName]]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  odb::dbStringProperty_create $block channels $boxes
  puts "Channels: [llength $boxes] opened"
}

# Open, the LLR channels draw leaves of the demapper's gated tree that clock registers on the far
# side of a bank, with slow edges there. Such a leaf goes back to the middle of its registers.
proc leaves_out_of_channels {} {
  set block [ord::get_db_block]
  set boxes [[odb::dbStringProperty_find $block channels] getValue]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [$driver findITerm CLK] ne "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach entry $boxes {
      lassign $entry - x0 y0 x1 y1
      if {$driver_x < $x0 || $driver_x > $x1 || $driver_y < $y0 || $driver_y > $y1} {
        continue
      }
      set x 0
      set y 0
      set outside 0
      foreach load $loads {
        lassign [$load getAvgXY] - load_x load_y
        incr x $load_x
        incr y $load_y
        if {$load_x < $x0 || $load_x > $x1 || $load_y < $y0 || $load_y > $y1} {
          incr outside
        }
      }
      if {$outside > 0} {
        $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        incr moved
      }
      break
    }
  }
  return $moved
}

# The legalizer keeps every cell out of a region that it is not a member of, so the clock buffers
# that the tree builder puts among a fenced unit's registers are pushed to the fence's edge. In the
# demapper that left leaves up to 400 um from their registers. A clock buffer whose loads all
# belong to one region joins it, at the middle of its loads, and the passes go on up the tree
# until no buffer joins.
proc buffers_into_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set pass_joined 1
  while {$pass_joined > 0} {
    set pass_joined 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0 || [$driver getGroup] ne "NULL"
          || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        continue
      }
      set group ""
      set x 0
      set y 0
      foreach load $loads {
        set load_group [[$load getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group ""
          break
        }
        set group $load_group
        lassign [$load getAvgXY] - load_x load_y
        incr x $load_x
        incr y $load_y
      }
      if {$group eq ""} {
        continue
      }
      $group addInst $driver
      $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      incr pass_joined
    }
    incr joined $pass_joined
  }
  return $joined
}

# A repair buffer on an SRAM output that placement made while the channels were closed stands
# outside the channel, up to 250 um from the pin, which leaves the read data pin over its load
# limit. With the channels open, such a buffer goes back to its pin.
proc buffers_to_macro_pins {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if {$buffer eq $inst || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] - pin_x pin_y
        lassign [$load getAvgXY] - load_x load_y
        if {abs($pin_x - $load_x) + abs($pin_y - $load_y) > 50 * [$block getDbUnitsPerMicron]} {
          $buffer setLocation $pin_x $pin_y
          incr moved
        }
      }
    }
  }
  return $moved
}

# Each box becomes a region again, with every cell inside it as a member
proc close_channels {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block channels]
  if {$property eq "NULL"} {
    utl::error FLW 951 "No channels were opened"
  }
  set boxes [$property getValue]
  set groups {}
  foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    lappend groups [odb::dbGroup_create $region $name] $x0 $y0 $x1 $y1
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach {group x0 y0 x1 y1} $groups {
      if {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1} {
        $group addInst $inst
        break
      }
    }
  }
  odb::dbProperty_destroy $property
  foreach {group - - - -} $groups {
    puts "Channels: [$group getName] closed with [llength [$group getInsts]] cells"
  }
}

# Unit fences
# The tree builder keeps its buffers out of a fence that they are not members of, so a gated tree
# inside the solver or demapper fence ran to the fence's edge and back, up to 300 um from its gate,
# and the builder padded every other branch to match. The fences are therefore no regions while the
# tree is built; afterwards each becomes a region again with every cell inside it as a member.
proc open_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [string match *_channel_* [$region getName]]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$group getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  odb::dbStringProperty_create $block fences $boxes
  puts "Fences: [llength $boxes] opened"
}

proc close_fences {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block fences]
  if {$property eq "NULL"} {
    utl::error FLW 952 "No fences were opened"
  }
  set groups {}
  foreach entry [$property getValue] {
    lassign $entry name type x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    lappend groups [odb::dbGroup_create $region $name] $x0 $y0 $x1 $y1
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    foreach {group x0 y0 x1 y1} $groups {
      if {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1} {
        $group addInst $inst
        break
      }
    }
  }
  odb::dbProperty_destroy $property
  foreach {group - - - -} $groups {
    puts "Fences: [$group getName] closed with [llength [$group getInsts]] cells"
  }
}
