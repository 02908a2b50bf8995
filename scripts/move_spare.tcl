# A copy of a layout with one spare moved by a row, for the spare check's own failure case
# Environment: SPARE_LAYOUT (.odb in), SPARE_MOVED (.odb out)
read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus $status
    puts "Moved [$inst getName] up by one row"
    write_db $::env(SPARE_MOVED)
    exit 0
  }
}
puts "No spare in $::env(SPARE_LAYOUT)"
exit 1
