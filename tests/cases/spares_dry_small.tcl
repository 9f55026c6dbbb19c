# A pool too small: the engine's pool placed after global placement, then
# every spare of clusters 2 to 6 removed, which leaves the first cluster
# and the buffer grid
source tests/cases/spares_placed.tcl
set block_db [ord::get_db_block]
foreach inst [$block_db getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] || $cluster < 2 || $cluster > $spare_clusters} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}
