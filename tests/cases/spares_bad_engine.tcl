# Bad spare pool of the engine: a spare and a tie cell deleted, four
# spares of cluster 1 tied to cluster 2's low net, a spare without
# dont_touch, a spare flop with it, a spare taken out of its row, and two
# spares of cluster 4 used (an inverter of the low net into a buffer that
# drives a flop's D). The database refuses edits to dont_touch cells and
# nets, so it is lifted around each edit.
source tests/cases/spares_placed.tcl
set block_db [ord::get_db_block]

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set new_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_kept
    $inst setDoNotTouch $kept
}

foreach name {spare_1_nand2_2_1 spare_3_tie} {
    set inst [$block_db findInst $name]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
    $inst setDoNotTouch 0
    foreach net $nets {
        $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        $net setDoNotTouch 1
    }
}

set other_low [$block_db findNet spare_2_low]
foreach name {spare_1_fa_2_1 spare_1_inv_2_1 spare_1_sdfrtp_1_1 spare_1_diode_2_1} {
    foreach iterm [[$block_db findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "spare_1_low"} {
            move_pin $iterm $other_low
        }
    }
}

[$block_db findInst spare_2_buf_4_1] setDoNotTouch 0
[$block_db findInst spare_2_sdfrtp_1_1] setDoNotTouch 1
[$block_db findInst spare_2_inv_2_1] setPlacementStatus UNPLACED

set inverted [odb::dbNet_create $block_db case_inverted]
set driven [odb::dbNet_create $block_db case_driven]
move_pin [[$block_db findInst spare_4_inv_2_1] findITerm Y] $inverted
move_pin [[$block_db findInst spare_4_buf_4_1] findITerm A] $inverted
move_pin [[$block_db findInst spare_4_buf_4_1] findITerm X] $driven
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1" && ![string match spare_* [$inst getName]]} {
        move_pin [$inst findITerm D] $driven
        break
    }
}
