# Bad engine database for the constraint check: one cell's power pin taken
# off its net
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm VPWR] disconnect
        break
    }
}
