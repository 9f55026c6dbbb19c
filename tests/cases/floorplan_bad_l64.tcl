# Bad L64 floorplan for the floorplan check: the die 300 um wider, one SRAM
# 100 um below its row and the east engine 20 um east, which widens its
# channel to about 50 um
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set die [$design getDieArea]
$design setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 300 * $units}] [$die yMax]]
foreach {name dx dy} {u_core.u_sram3.u_macro 0 -100 u_core.u_engine3 20 0} {
    set inst [$design findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx * $units}] [expr {$y + $dy * $units}]
}
