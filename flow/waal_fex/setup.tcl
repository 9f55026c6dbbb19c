# Waal-FEX top level: SRAM row, engine row and spine, routed on met1 to met5

set routing_layers met1-met5
set clock_routing_layers met3-met5
set top_routing_layer met5
set grid_pin_layers {met5}
set place_density 0.40

# The spine's cells cover a small share of its area, so every layer keeps
# a small reserve for pin access. Its buses are routed without regard to
# slack: routed by slack, the critical ones kept to the shortest way along
# the engines' north edges and overflowed there.
set global_route_reserve {met1 0.2 met2 0.15 met3 0.1 met4 0.1 met5 0.1}
set global_route_args {-critical_nets_percentage 0}
set scan_chains {clk {0 1 2 3} ring_clk {4}}

# Every engine chain passes a retiming flop beside each of its scan ports.
# A scan port's 10 ns leaves the engine's own scan budget of 10.5 ns only
# 0.5 ns for the wire of up to 2.5 mm from the north edge to an engine, too
# little on both clocks; behind the flop that wire has a whole period.
set retimed_chains {cluster_engine {clk {0 1 2 3} ring_clk {4}}}

# Global routes of the SRAMs' read nets came out longer than placement
# estimated them, and the read pins' 27.6 fF limit was then passed, so
# capacitance keeps a margin in every step. Long nets with antenna diodes
# passed the 1 ns slew limit at sign-off's maximum wire rules by up to
# 0.15 ns; the final repair, which times those rules on the routed wires,
# keeps 20% of the slew limit in hand for them, since the diodes that the
# antenna rounds add after it took one such net to 1.035 ns with 10%.
set repair_design_margins {-cap_margin 20}
set routed_design_margins {-cap_margin 20 -slew_margin 20}

# Hold repair keeps 0.06 ns in hand at the top, and no more: after the
# tree the router's own padding of endpoints that already meet the margin
# is turned off (hold_padding 0). That padding was most of the top's
# hold buffers (716 of release 1.2's 895), and its share swung by hundreds
# of buffers with offsets of a few tens of picoseconds between the tree's
# groups. The margin covers the extraction: the final repair times hold on
# wires of the maximum rules, sign-off times ff on the minimum ones, and
# the link ports' paths into their input registers came out 0.017 ns lower
# in sign-off than in the flow. With 0.1 ns the scan inputs' paths to
# their retiming flops lost their setup at ss (+0.007 ns).
set hold_margin 0.06
set hold_padding 0

# Port delays at the fast corner. The constraints count each port's delay
# from the register nearest the mean clock arrival. Sign-off times one
# corner a session and takes the register nearest that corner's mean. The
# flow times both corners in one session and gets one register for both,
# which in release 1.2's layout saw the edge 0.018 ns later at ff than the
# fast corner's own, so that hold repair saw the input ports' paths that
# much easier than sign-off does. Before each hold repair on the tree, the
# minimum port delays count from the register nearest the fast corner's
# mean arrival.
proc port_delays_at_fast_corner {} {
    set written $::build/port_delays.sdc
    write_sdc $written
    set file [open $written]
    set lines [split [read $file] "\n"]
    close $file
    file delete $written

    # Register nearest the mean of each clock at ff, which is the earlier
    # corner
    set nearest {}
    set edited {}
    set ports {}
    foreach line $lines {
        set pattern {^set_(input|output)_delay .* -clock \[get_clocks \{?([^\]\}]+)\}?\] .*-min .*-reference_pin .* (\[get_ports (\{[^\}]+\}|[^\]]+)\])$}
        if {![regexp $pattern $line -> kind clock port]} continue
        if {![dict exists $nearest $clock]} {
            set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
            set arrivals [lmap pin $pins { get_property $pin arrival_min_rise }]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set best [lindex [lsort -real -index 0 [lmap pin $pins arrival $arrivals {
                list [expr {abs($arrival - $mean)}] [get_full_name $pin]
            }]] 0 1]
            dict set nearest $clock $best
            puts "port delays at ff: $clock counts from $best"
        }
        regsub {\-reference_pin \[get_pins (\{[^\}]+\}|[^\]]+)\]} $line "-reference_pin \[get_pins {[dict get $nearest $clock]}\]" line
        lappend edited $line
        dict set ports [list $kind $clock $port] 1
    }

    if {![llength $edited]} {
        error "port delays at ff: no minimum port delay counts from a register"
    }

    # The old minimum delays go first, then the new ones come in
    foreach key [dict keys $ports] {
        lassign $key kind clock port
        eval [list unset_${kind}_delay -min -clock [get_clocks $clock]] $port
    }
    foreach line $edited {
        eval $line
    }
}
set before_hold_repair port_delays_at_fast_corner

# The final repair keeps 0.15 ns of setup in hand. The scan inputs' paths
# into their retiming flops carry hold buffers for ff, and their setup at
# ss moved by 0.2 ns between layouts with the retiming flops' place in
# the tree; with 0.05 ns in hand they came out at +0.06 ns in sign-off.
# The margin did not change that figure, since repair leaves the port
# buffers and the hold buffers alone, and is kept for the other paths.
set setup_margin 0.15

# The SRAMs, with gate areas on their inputs, and the routed engine's views;
# FLOW_ENGINE_VIEWS names the ECO'd engine's for the reassembled chip
if {![info exists sram_master]} {
    set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
}
if {![info exists core_path]} {
    set core_path ""
}
if {![info exists straps_over_srams]} {
    set straps_over_srams 0
}
set sram_view $build/kit/${sram_master}_TT_1p8V_25C.lib
if {![info exists engine_views]} {
    set engine_views build/cluster_engine/abstract/cluster_engine
}
if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
    set engine_views $::env(FLOW_ENGINE_VIEWS)/cluster_engine
}
set macro_lefs [list $build/kit/$sram_master.lef $engine_views.lef]
set macro_views [dict create ss [list $sram_view ${engine_views}_ss.lib] ff [list $sram_view ${engine_views}_ff.lib] \
    tt [list $sram_view ${engine_views}_tt.lib]]

# Clock slew at the registers that the final stage holds at ss: sign-off
# holds register clock slew at tt to 150 ps, and the top's leaves show about
# 1.6 times that at ss.
set clock_pin_slew_max 0.24
