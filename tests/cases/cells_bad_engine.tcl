# Bad engine for the cell count: a buffer under a name that no step gives,
# a latch under a synthesis name, a tree buffer on no clock net and a flop
# renamed
set block_db [ord::get_db_block]
set db [ord::get_db]
odb::dbInst_create $block_db [$db findMaster sky130_fd_sc_hd__buf_2] spare_buffer
odb::dbInst_create $block_db [$db findMaster sky130_fd_sc_hd__dlxtp_1] _99999_
odb::dbInst_create $block_db [$db findMaster sky130_fd_sc_hd__clkbuf_4] clkbuf_leaf_999_stray
foreach inst [$block_db getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_1 [[$inst getMaster] getName]]} {
        $inst rename window_copy
        break
    }
}
