# Spares far from the logic: every xor2 spare of the engine stacked at the
# core's lower left corner, as a step that moved them would leave them
source tests/cases/spares_placed.tcl
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
foreach inst [$block_db getInsts] {
    if {[string match spare_*_xor2_2_* [$inst getName]]} {
        $inst setLocation [$core xMin] [$core yMin]
    }
}
