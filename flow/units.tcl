# Queries on the flat netlist, shared by the layout hooks and the floorplan check

# Cells of a unit: its registers keep the unit's instance name, and the unnamed logic in front
# of them is found by walking back from their inputs to other registers

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc unit_registers {block pattern} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] && [is_storage $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Logic feeding the given registers; cells named in the array behind claimed_name are skipped and
# the new ones are added to it, so that a cell counts for the first unit that reaches it
proc unit_logic {registers claimed_name} {
  upvar $claimed_name claimed
  set logic {}
  set queue $registers
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[info exists claimed($name)] || [is_storage $source]} {
            continue
          }
          set claimed($name) 1
          lappend logic $source
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return $logic
}

proc cell_area {cells} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

# Index numbers in a hierarchical name, from brackets (escaped or not) or from number-only name parts
proc name_indices {name} {
  set name [string map {\\ {}} $name]
  set indices [regexp -all -inline {\[(\d+)\]} $name]
  if {[llength $indices] == 0} {
    set indices [regexp -all -inline {(?:^|[._])(\d+)(?=[._]|$)} $name]
  }
  return [lmap {- index} $indices {set index}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# RE buffer macros by {antenna half}, from one index (2 * antenna + half) or two in either order
proc re_buffer_slots {block master} {
  set macros [macros_of $block $master]
  if {[llength $macros] != 8} {
    utl::error FLW 911 "Expected 8 RE buffer macros, found [llength $macros]"
  }
  set indices [lmap inst $macros {name_indices [$inst getName]}]
  set counts [lsort -unique [lmap index $indices {llength $index}]]
  if {$counts eq 1} {
    set indices [lmap index $indices {list [expr {$index / 2}] [expr {$index % 2}]}]
  } elseif {$counts eq 2} {
    if {[tcl::mathfunc::max {*}[lmap index $indices {lindex $index 0}]] != 3} {
      set indices [lmap index $indices {lreverse $index}]
    }
  } else {
    utl::error FLW 912 "Cannot tell antenna and half from the RE buffer names"
  }
  set slots [dict create]
  foreach inst $macros index $indices {
    dict set slots $index $inst
  }
  if {[dict size $slots] != 8} {
    utl::error FLW 913 "RE buffer names do not give eight distinct antenna and half pairs"
  }
  return $slots
}

proc llr_banks {block master} {
  set banks [dict create]
  foreach inst [macros_of $block $master] {
    dict set banks [lindex [name_indices [$inst getName]] end] $inst
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    utl::error FLW 916 "LLR bank names do not give banks 0 to 3"
  }
  return $banks
}

# Clock source port of a net, through clock gates and buffers
proc clock_source {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
            break
          }
        }
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_of($name) $source
  return $source
}

# A reset synchronizer's first stage takes a constant, from a cell without inputs
proc synchronizer_first {inst} {
  set net [[$inst findITerm D] getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] == 0} {
      return 1
    }
  }
  return 0
}

# Fabric corridor {west east} in microns, a gap west of the LLR banks on the east edge of the core
proc fabric_corridor {block} {
  global plan
  set micron [$block getDbUnitsPerMicron]
  set width [[[$block getDataBase] findMaster $plan(llr_master)] getWidth]
  set east [expr {double([[$block getCoreArea] xMax] - $width) / $micron - $plan(corridor_gap)}]
  return [list [expr {$east - $plan(corridor_width)}] $east]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Core reset: the net that the synchronizer's last stage drives through its test-mode bypass,
# past any buffers that repairs put in front of the bypass
proc reset_net {block} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match u_rst_sync.* [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
      lappend stages $inst
    }
  }
  foreach stage $stages {
    set earlier [net_driver [[$stage findITerm D] getNet]]
    if {$earlier eq "NULL" || [$earlier getInst] ni $stages} {
      continue
    }
    set net [[$stage findITerm Q] getNet]
    set bypass ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] eq "NULL"} {
        set bypass [$load getInst]
      }
    }
    while {$bypass ne ""} {
      set net [[net_driver_of $bypass] getNet]
      if {![string match sg13g2_buf_* [[$bypass getMaster] getName]]} {
        break
      }
      set bypass ""
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm CLK] eq "NULL"} {
          set bypass [$load getInst]
        }
      }
    }
    return $net
  }
  utl::error FLW 919 "Cannot find the reset synchronizer's last stage (u_rst_sync)"
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 920 "[$inst getName] has no output"
}
