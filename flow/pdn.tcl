# Power grid: rails joined straight to TopMetal1, and Metal5 straps over both supply bands of each SRAM

# Supplies; the SRAM array supply is the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps. The array supply pins start 45.465 um above the pin edge and the periphery's end at
# 38.825 um, so each band gets its own straps; a mirrored macro gets them mirrored. A pair every
# 18 um leaves most of Metal5 over the RE column to the read buses, which crowd its channels.
set strap_width 1.8
set strap_gap 1.8
set strap_pitch 18.0
set bands {
  {2.0 38.825}
  {47.5 -1.0}
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set grids 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set height [expr {double([$master getHeight]) / $micron}]
  set key "[$master getName]_[$inst getOrient]"
  if {[info exists done($key)]} {
    continue
  }
  set done($key) 1

  set grid "macro_[incr grids]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [$master getName] -orient [$inst getOrient] \
    -halo 0 -grid_over_boundary
  foreach band $bands {
    lassign $band bottom top
    if {$top < 0} {
      set top [expr {$height + $top}]
    }
    for {set y $bottom} {$y + 2 * $strap_width + $strap_gap <= $top} {set y [expr {$y + $strap_pitch}]} {
      foreach net {VDD VSS} offset [list $y [expr {$y + $strap_width + $strap_gap}]] {
        if {[$inst getOrient] eq "MX"} {
          set offset [expr {$height - $offset - $strap_width}]
        }
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
          -offset $offset -number_of_straps 1 -nets $net
      }
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
