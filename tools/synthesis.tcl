# Synthesis of one level, run by tools.mk with the level's settings in the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $out

set_thread_count $env(FLOW_THREADS)

# Libraries at the slow corner; macros' views last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $env(SYNTH_MACRO_LIBS) {
    read_liberty $view
}

# Wires from the technology LEF rather than a wire load model
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef

# Cells that break the kit's layout rules, and cells that the flow must not
# meet: scan flops are swapped in after the floorplan, so synthesis maps to
# plain flops that all have a scan twin; latches and enable flops have none.
set barred [split [string trim [read [open $env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]]] "\n"]
lappend barred sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
lappend barred sky130_fd_sc_hd__dl* sky130_fd_sc_hd__dlclkp*
set_dont_use -quiet $barred

# A change mapped onto spare cells may use only the spares' masters: every
# other combinational cell is barred, flops and clock gates stay as above
if {[info exists env(SYNTH_CELLS_ONLY)] && $env(SYNTH_CELLS_ONLY) ne ""} {
    set allowed $env(SYNTH_CELLS_ONLY)
    set others {}
    foreach lib_cell [get_lib_cells *] {
        set name [get_name $lib_cell]
        if {$name in $allowed || [regexp {__(s?df|s?dl|conb|fill|tap|decap|diode)} $name]} continue
        lappend others $name
    }
    set_dont_use -quiet $others
}

# Registers hold the source's value under the source's name, and none is
# joined or dropped for being constant or equal, so that the sign-off's
# register mapping and the equivalence check can pair them.
set_design_rules -same_polarity
set_keep_registers
set_register_policy keep

# Clock gating with the test-enabled latch gate that the RTL already uses
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# Sources; the hardened engine stays a black box at the top
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach setting $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach setting $env(SYNTH_DEFINES) {
        lappend defines -define $setting
    }
}
read_rtl -top $top {*}$parameters {*}$defines $env(SYNTH_FILES)
link_design $top

read_sdc -read_dir constraints -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# Reports
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
