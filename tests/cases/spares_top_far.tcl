# Spares far from the logic: every nand4_2 spare of the top stacked at the
# core's south-west corner, as a step that moved them would leave them
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
foreach inst [$block_db getInsts] {
    if {[string match spare_*_nand4_2_* [$inst getName]]} {
        $inst setLocation [$core xMin] [$core yMin]
    }
}
