# One cluster beyond the reach: the top's cluster nearest to the core's
# south-east corner, which alone serves the output buffers there, moved
# 500 um west, so that they stand beyond the limit (400 um leaves every
# type within it on release 1.5's top)
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set nearest ""
foreach inst [$block_db getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set distance [expr {[$core xMax] - [$box xMax] + [$box yMin] - [$core yMin]}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
    }
}
set shift [expr {500 * [$block_db getDbUnitsPerMicron]}]
foreach inst [$block_db getInsts] {
    if {[string match spare_${nearest}_* [$inst getName]]} {
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    }
}
puts "case: cluster $nearest moved 500 um west"
