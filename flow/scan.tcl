# Every flip-flop becomes its scan twin, enabled by scan_en
global plan
source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set twins [dict create]
foreach {flop twin} $plan(scan_twin) {
  dict set twins $flop [$db findMaster $twin]
}

# The swap is done on the database before macro placement, because the stock scan replacement
# crashes on this kit once the power grid is built. Macro placement then sizes its regions from the
# scan flops. Until the chains are stitched each scan input repeats the flop's own data input.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $master] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections D]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flip-flops"

# A flop left without a twin would break a chain
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
    utl::error FLW 921 "Flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
