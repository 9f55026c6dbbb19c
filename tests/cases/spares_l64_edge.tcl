# Clusters beyond the reach: every cluster of L64 whose tie cell stands
# within 600 um of the core's south-east corner moved 1,500 um west, so
# that the output buffers there stand beyond the limit. On run 18 two
# clusters serve that corner, and either alone keeps it within reach.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set units [$block_db getDbUnitsPerMicron]
set moved {}
foreach inst [$block_db getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set distance [expr {double([$core xMax] - [$box xMax] + [$box yMin] - [$core yMin]) / $units}]
    if {$distance < 600.0} {
        lappend moved $cluster
    }
}
set shift [expr {1500 * $units}]
foreach inst [$block_db getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster in $moved} {
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    }
}
puts "case: clusters [lsort -integer $moved] moved 1500 um west"
