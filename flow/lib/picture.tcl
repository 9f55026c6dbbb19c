# Picture of a stage, from its DEF

set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob -nocomplain build/$block/kit/*.lef build/cluster_engine/abstract/*.lef] {
    if {$block ne "cluster_engine"} {
        read_lef $lef
    }
}
if {$block ne "cluster_engine"} {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
}
read_def build/$block/$stage/$block.def
# Supply straps hidden, so that the cells show
save_image -resolution [expr {$block eq "cluster_engine" ? 0.5 : 1.5}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$block/$stage/$block.png
