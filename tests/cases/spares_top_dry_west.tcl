# A pool too small for the top: every spare east of the engine row's west
# edge removed, which leaves the clusters west of the engine row
set block_db [ord::get_db_block]
set engine_west ""
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match sky130_sram_* [$master getName]]} {
        set west [[$inst getBBox] xMin]
        if {$engine_west eq "" || $west < $engine_west} {
            set engine_west $west
        }
    }
}
foreach inst [$block_db getInsts] {
    if {![string match spare_* [$inst getName]] || [lindex [eco_centre $inst] 0] < $engine_west} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}
