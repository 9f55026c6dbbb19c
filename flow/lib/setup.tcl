# Kit, corners and constraints that every stage of every level reads

set block $::env(FLOW_BLOCK)
set build build/$block
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The level's macros, sizes and layers
set macro_lefs {}
set macro_views {ss {} ff {} tt {}}
source flow/$block/setup.tcl

# Slack that the final repair keeps in hand for setup, and that every
# repair keeps for hold, unless the level sets its own
if {![info exists setup_margin]} {
    set setup_margin 0.05
}
if {![info exists hold_margin]} {
    set hold_margin 0.05
}

# Hold repair on the tree also pads endpoints that meet the margin, by the
# router's own rule, unless the level sets hold_padding to 0. A level's
# before_hold_repair runs before every hold repair on the tree, the final
# stage's rounds included.
if {![info exists hold_padding]} {
    set hold_padding 1
}
if {![info exists before_hold_repair]} {
    set before_hold_repair {}
}
source tools/hooks/hold.tcl

# Corners: setup is repaired at ss, hold at ss and ff. The macros' views
# are typical only and stand in at both corners, under the SDC's derate.
# A session that writes timing views loads one corner alone, the typical
# one included.
set corner_libs [dict create ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {[info exists ::env(FLOW_CORNER)]} {
    dict set corner_libs tt sky130_fd_sc_hd__tt_025C_1v80.lib
    set corner_libs [dict filter $corner_libs key $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $corner_libs]
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $cells/lib/$lib
    if {![dict exists $macro_views $corner]} continue
    foreach view [dict get $macro_views $corner] {
        read_liberty -corner $corner $view
    }
}

# Cells that break the kit's layout rules
set barred [split [string trim [read [open $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]]] "\n"]

# Load a stage's database, or the synthesized netlist for the first stage,
# with the level's functional constraints. scan_en and test_mode are left
# free, so that repair also sees the shift paths, which sign-off's shift
# mode times on its own.
proc load_design {stage} {
    global block build platform macro_lefs barred
    if {$stage eq "synth"} {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_verilog $build/synth/$block.v
        link_design $block
    } else {
        read_db $build/$stage/$block.odb
    }
    read_sdc constraints/$block/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    if {$stage ne "synth" && [file exists flow/$block/budgets.tcl]} {
        source flow/$block/budgets.tcl
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_dont_use $barred
    if {[info exists ::repair_settings]} {
        set_opt_config {*}$::repair_settings
    }
}

# Setup is repaired in functional mode, with scan held off as sign-off's
# func mode holds it: shift paths have a 50 ns period, and timed at the
# functional period they would stand as the worst paths and stall repair.
# Hold is repaired with scan free, over both modes.
proc hold_scan_off {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode times the resets as tester inputs of the clocks, where
# functional mode bounds them as asynchronous and drops their hold. Hold
# repair after the tree takes their removal checks (at the reset
# synchronizers) as well, in every stage, since later stages move them.
proc time_reset_removal {} {
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_rst_n]
}

proc free_scan {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Cells that a step adds or moves inside a placement guide (buffers, tree
# cells, clock gates) join its group before legalization, which otherwise
# keeps every cell that is not a member out of the guide
proc join_guides {} {
    set block [ord::get_db_block]
    set guides {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend guides [list $group $box]
        }
    }
    if {[llength $guides] == 0} return
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach guide $guides {
            lassign $guide group area
            if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                $group addInst $inst
                break
            }
        }
    }
}

# Save a stage as a database, a DEF and a netlist
proc save_design {stage} {
    global block build
    file mkdir $build/$stage
    write_db $build/$stage/$block.odb
    write_def $build/$stage/$block.def
    write_verilog $build/$stage/$block.v
}
