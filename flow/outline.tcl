# Die and core from the synthesized netlist at the planned utilization

source [file join [file dirname [info script]] plan.tcl]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

lassign $argv netlist liberty
set macro_lefs [lrange $argv 2 end]
if {![file exists $netlist]} {
  puts stderr "outline: no netlist at $netlist"
  exit 1
}

# Cell areas
set cell_area [dict create]
foreach {- name area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} [read_file $liberty]] {
  dict set cell_area $name $area
}
foreach lef $macro_lefs {
  set text [read_file $lef]
  regexp {MACRO\s+(\S+)} $text - name
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text - width height
  dict set cell_area $name [expr {$width * $height}]
}

# Flops count as their scan twins
foreach {flop twin} $plan(scan_twin) {
  dict set cell_area $flop [dict get $cell_area $twin]
}

# Instances
set total 0.0
set macros 0.0
set unknown {}
foreach {- master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\($} [read_file $netlist]] {
  if {![dict exists $cell_area $master]} {
    lappend unknown $master
    continue
  }
  set area [dict get $cell_area $master]
  set total [expr {$total + $area}]
  if {[string match RM_* $master]} {
    set macros [expr {$macros + $area}]
  }
}
if {[llength $unknown] > 0} {
  puts stderr "outline: no area for [lsort -unique $unknown]"
  exit 1
}

# Die 3:2 with the core inside the margins; rows are 3.78 um, so the height is a multiple of that
set margin_x $plan(core_margin_x)
set margin_y $plan(core_margin_y)
set core [expr {$total / $plan(utilization)}]
set a $plan(aspect)
set b [expr {2.0 * ($margin_x + $a * $margin_y)}]
set height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $margin_x * $margin_y - $core))) / (2.0 * $a)}]
set height [expr {ceil($height / 3.78) * 3.78}]
set width [expr {$height * $a}]
puts stderr [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" [expr {$total - $macros}] $macros $width $height]
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $width $height $margin_x $margin_y \
  [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
