# ============================================================================
# strip_pin.tcl : copy of a database with one pin moved north
# ============================================================================

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} {
  utl::error FLW 98 "no port $::env(PIN)"
}

# The pin keeps its shape and edge and moves up to the base die's north end,
# inside the strip that the shrink gives up.
set top    [[$block getDieArea] yMax]
set shapes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  set height [expr {$y1 - $y0}]
  odb::dbBox_create $bpin $layer $x0 [expr {$top - 2 * $height}] $x1 [expr {$top - $height}]
}
$bpin setPlacementStatus PLACED
puts "strip_pin: $::env(PIN) moved to y [expr {($top - 2 * $height) / 1000.0}] um"

write_db $::env(TARGET_ODB)
