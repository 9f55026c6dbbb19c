# Trial of the engine's ECO stage with new registers on spare flops, on a
# copy of the signed-off database; not the ECO of record

source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_register.tcl
source flow/lib/spares.tcl
source flow/lib/scan.tcl
source tools/hooks/routed.tcl
set clock_tree_built 1
load_design final
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $global_route_reserve {
    set_global_routing_layer_adjustment $layer $share
}
set out $::env(ECO_OUT)
file mkdir $out
set design [ord::get_db_block]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Every cell keeps its master, place and orientation, and fill stays
set base [dict create]
foreach inst [$design getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Setup slack of the registers that the change reads, before it, on the
# signed-off routes
set rules_before $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules_before
write_spef $out/before_ss.spef
read_spef -corner ss $out/before_ss.spef
hold_scan_off
set source_slack [dict create]
foreach inst [$design getInsts] {
    if {[string match u_layer_sums.layer_sum* [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set source_slack [$inst getName]/Q [get_property [get_pins [$inst getName]/Q] slack_max]
    }
}
free_scan

# Chains as signed off
set chains_before [eco_scan_chains]
eco_write_chains $chains_before $out/scan_chains_before.txt "scan chains of $block as signed off"

# New logic: the cones of the front_sum registers, synthesized with the
# spares' masters only, each cell and each new register on a free spare.
# The old D nets keep their other loads.
global_route -start_incremental
set cells [eco_read_netlist $::env(ECO_NETLIST)]
set patch [eco_register_patch $cells {front_sum} u_weighting. {layer_sum u_layer_sums.layer_sum} eco_register]
set touched [lmap net [dict get $patch nets] {$net getName}]
puts "eco: [dict size [dict get $patch spares]] spares used, [dict size [dict get $patch flops]] of them flops, [llength [dict get $patch registers]] registers reconnected"

# Spares given, with the distance to the pins they connect
set report [open $out/spares_used.txt w]
puts $report "cell master spare x_um y_um"
dict for {name spare} [dict get $patch spares] {
    lassign [eco_centre $spare] x y
    puts $report "$name [[$spare getMaster] getName] [$spare getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
close $report

# Routes of the nets whose pins changed. The router cures antenna faults
# with metal bridges alone, since its diodes would be new cells.
proc destroy_wires {names} {
    global design
    foreach name $names {
        set net [$design findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer -bridge_antennas

# Changed paths on extracted wires, at the corners where sign-off times
# them
proc time_routes {} {
    global rules out
    foreach {corner model} {ss max ff min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $out/timing_$corner.spef
        read_spef -corner $corner $out/timing_$corner.spef
    }
}
set flop_pins [lmap spare [dict values [dict get $patch flops]] {get_pins "[$spare getName]/D"}]
set changed_pins [concat {*}[lmap inst [dict get $patch registers] {get_pins "[$inst getName]/D"}] $flop_pins]

# Scan links into and out of the new flops, timed for hold with scan free
set link_pins {}
dict for {name splice} [dict get $patch splices] {
    lassign $splice bit position previous next
    lappend link_pins [get_pins "[[dict get $patch flops $name] getName]/SCD"] [get_pins "[$next getName]/SCD"]
}
proc late_changed_pins {margin} {
    global changed_pins
    hold_scan_off
    set late {}
    foreach pin $changed_pins {
        if {[get_property $pin slack_max] < $margin} {
            lappend late [get_full_name $pin]
        }
    }
    free_scan
    return $late
}

# Pins over their slew or capacitance limit at ss on the touched nets
proc electrical_violators {} {
    global touched design
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -corner ss -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+.*VIOLATED} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [$design findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getName] in $touched} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# Registers that the change reads, whose own paths its new loads have
# slowed below a margin: their nets, where spares are among the loads. A
# spare flop's scan input is no such load, since shift runs at 20 MHz.
proc slowed_sources {margin} {
    global patch spare_prefix buffers source_slack
    hold_scan_off
    set nets {}
    foreach net [dict get $patch nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue

        # A new register's own paths end at the changed pins
        if {[string match ${spare_prefix}* [[$driver getInst] getName]]} continue
        set new_loads 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [string match ${spare_prefix}* $name] && $name ni $buffers
                && [[$iterm getMTerm] getName] ne "SCD"} {
                set new_loads 1
            }
        }
        if {!$new_loads} continue
        set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set slack [get_property [get_pins $name] slack_max]
        if {$slack < min($margin, [dict get $source_slack $name] - 0.01)} {
            lappend nets $net
        }
    }
    free_scan
    return $nets
}

# A free spare buffer takes over some loads of a net: the one nearest to
# the net's driver, so that the long wire has a strong driver, and of
# those the one with the least detour to the loads' centre
set buffers {}
proc buffer_loads {net loads} {
    global design buffers touched
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [eco_centre $driver] from_x from_y
    set to_x 0
    set to_y 0
    foreach load $loads {
        lassign [eco_centre [$load getInst]] x y
        incr to_x $x
        incr to_y $y
    }
    set to_x [expr {$to_x / [llength $loads]}]
    set to_y [expr {$to_y / [llength $loads]}]
    set best ""
    foreach spare [dict get [eco_free_spares] sky130_fd_sc_hd__buf_4] {
        lassign [eco_centre $spare] x y
        set cost [list [expr {abs($x - $from_x) + abs($y - $from_y)}] [expr {abs($x - $to_x) + abs($y - $to_y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] \
            || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $spare
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no free spare buffer for [$net getName]"
    }
    set low [[$best findITerm A] getNet]
    $best setDoNotTouch 0
    $low setDoNotTouch 0
    [$best findITerm A] disconnect
    set buffered [odb::dbNet_create $design eco_register_buffer_net_[expr {[llength $buffers] + 1}]]
    [$best findITerm A] connect $net
    [$best findITerm X] connect $buffered
    foreach load $loads {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $buffered
        $inst setDoNotTouch $kept
    }
    $best setDoNotTouch 1
    $low setDoNotTouch 1
    lappend buffers [$best getName]
    puts "eco: [$best getName] takes [llength $loads] loads of [$net getName]"
    lappend touched [$net getName] [$buffered getName] [$low getName]
    destroy_wires [list [$net getName] [$buffered getName] [$low getName]]
}

# Repair with spares: a changed register short of 0.2 ns of setup gets a
# buffer on its data net, unless a spare buffer drives it already. A
# touched net over a slew or capacitance limit, and a register that the
# change reads whose own paths fell below 0.1 ns and below their slack
# before the change, get one for their new loads, the spares that the
# change connected (or for every load, where a spare drives the net). Each round routes the changed nets again.
set buffer_rounds 0
time_routes
while {1} {
    set late [late_changed_pins 0.2]
    set overloaded [electrical_violators]
    set slowed [slowed_sources 0.1]
    puts "eco: round $buffer_rounds, [llength $late] late registers, [llength $overloaded] nets over their limits, [llength $slowed] slowed sources"
    if {[llength $late] + [llength $overloaded] + [llength $slowed] == 0 || [incr buffer_rounds] > 3} break
    global_route -start_incremental
    set jobs [dict create]
    foreach name $late {
        lassign [split $name /] inst_name pin_name
        set pin [[$design findInst $inst_name] findITerm $pin_name]
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[$driver getName] in $buffers} continue
        dict lappend jobs [$pin getNet] $pin
    }
    foreach net [lsort -unique [concat $overloaded $slowed]] {
        set driver_spare 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_spare [string match ${spare_prefix}* [[$iterm getInst] getName]]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {!$driver_spare} {
            set loads [lmap iterm $loads {
                set name [[$iterm getInst] getName]
                expr {[string match ${spare_prefix}* $name] && $name ni $buffers ? $iterm : [continue]}
            }]
        }
        if {[llength $loads] && ![dict exists $jobs $net]} {
            dict set jobs $net $loads
        }
    }
    dict for {net loads} $jobs {
        buffer_loads $net $loads
    }
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer -bridge_antennas
    time_routes
}
puts "eco: [llength $buffers] spare buffers in $buffer_rounds rounds"

# Antenna faults on the new routes: a free spare diode of the nearest
# cluster joins the net, which is routed again
proc nearest_free {master x y} {
    set best ""
    set best_distance 0
    foreach spare [dict get [eco_free_spares] $master] {
        lassign [eco_centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of $master"
    }
    return $best
}
set diodes {}
set rounds 0
while {[check_antennas -report_file $out/antenna.rpt] > 0} {
    if {[incr rounds] > 3} {
        error "antenna faults left after three rounds of spare diodes"
    }
    set file [open $out/antenna.rpt]
    set names [lsort -unique [regexp -all -inline -line {^Net: (\S+)} [read $file]]]
    close $file
    global_route -start_incremental
    foreach {line name} $names {
        set net [$design findNet $name]
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [$iterm getInst]
            }
        }
        lassign [eco_centre $sink] x y
        set diode [nearest_free sky130_fd_sc_hd__diode_2 $x $y]
        set pin [$diode findITerm DIODE]
        set low [$pin getNet]
        $diode setDoNotTouch 0
        $low setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        $diode setDoNotTouch 1
        $low setDoNotTouch 1
        lappend diodes [$diode getName]
        lappend touched $name [$low getName]
        destroy_wires [list $name [$low getName]]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_routing_layer -bridge_antennas
}
set touched [lsort -unique $touched]

# Nothing below the first metal may have changed
set moved {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name] || [dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [llength [$design getInsts]] != [dict size $base]} {
    error "[llength $moved] cells were changed, added or moved: [lrange $moved 0 9]"
}

# Markers, opens and antennas
drt::check_drc -output_file $out/eco_drc.rpt
set file [open $out/eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers != [[$design findMarkerCategory DRC] getMarkerCount]} {
    error "the marker report of the routes does not match the database"
}
set faults [wiring_faults]
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: $markers router markers, $faults wiring faults, $antennas antenna violations"

# Database, DEF and netlist ahead of extraction
write_db $out/$block.odb
write_def $out/$block.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out/$block.v

# Chains for the hand-off, traced again on the written database; they must
# be those that the splices made, or those signed off where none was made
set chains [eco_scan_chains]
set spliced_chains [expr {[dict size [dict get $patch flops]] ? [dict get $patch chains] : $chains_before}]
dict for {bit chain} $chains {
    set traced [lmap inst [dict get $chain flops] {$inst getName}]
    set spliced [lmap inst [dict get $spliced_chains $bit flops] {$inst getName}]
    if {$traced ne $spliced} {
        error "chain $bit as traced differs from the chain as spliced"
    }
}
eco_write_chains $chains $out/scan_chains.txt "scan chains of $block with the new registers on spare flops"

# Extraction at each corner with the kit's wire rules of that corner
foreach {corner model} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $out/${block}_$corner.spef
}

# Timing in functional mode from the written parasitics
read_spef -corner ss $out/${block}_ss.spef
read_spef -corner ff $out/${block}_ff.spef
hold_scan_off
set source_pins {}
foreach net [dict get $patch nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend source_pins [get_pins "[[$iterm getInst] getName]/CLK"]
        }
    }
}
set figures [dict create \
    spares_used [dict size [dict get $patch spares]] \
    spare_buffers [llength $buffers] \
    electrical_violations [llength [electrical_violators]] \
    spare_diodes [llength $diodes] \
    registers_reconnected [llength [dict get $patch registers]] \
    nets_rerouted [llength $touched] \
    router_markers $markers wiring_faults $faults antenna_violations $antennas \
    changed_setup_ss [format %.3f [tcl::mathfunc::min {*}[lmap pin $changed_pins {get_property $pin slack_max}]]] \
    setup_wns_ss [format %.3f [worst_slack -max -corner ss]] \
    setup_tns_ss [format %.3f [total_negative_slack -max -corner ss]] \
    hold_wns_ss [format %.3f [worst_slack -min -corner ss]] \
    hold_wns_ff [format %.3f [worst_slack -min -corner ff]]]

# New registers, in functional mode, and their scan links with scan free
set flop_report [open $out/spare_flops.txt w]
puts $flop_report "register spare clock_net chain position previous next setup_ss_ns hold_ns"
dict for {name spare} [dict get $patch flops] {
    set bit [lindex [dict get $patch splices $name] 0]
    set names [lmap inst [dict get $chains $bit flops] {string map {\\ {}} [$inst getName]}]
    set index [lsearch -exact $names [$spare getName]]
    set pin [get_pins "[$spare getName]/D"]
    puts $flop_report [format "%s %s %s %d %d %s %s %.3f %.3f" [eco_register_name $name] [$spare getName] \
        [[dict get $patch clocks $name] getName] $bit [expr {$index + 1}] [lindex $names $index-1] [lindex $names $index+1] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $flop_report
dict set figures spare_flops [dict size [dict get $patch flops]]
if {[dict size [dict get $patch flops]]} {
    dict set figures new_setup_ss [format %.3f [tcl::mathfunc::min {*}[lmap pin $flop_pins {get_property $pin slack_max}]]]
    dict set figures new_hold [format %.3f [tcl::mathfunc::min {*}[lmap pin $flop_pins {get_property $pin slack_min}]]]
    report_checks -path_delay max -corner ss -through [lmap spare [dict values [dict get $patch flops]] {get_pins "[$spare getName]/Q"}] \
        -format full_clock_expanded -fields {capacitance slew fanout} > $out/new_from_setup_ss.rpt
    free_scan
    dict set figures scan_link_hold [format %.3f [tcl::mathfunc::min {*}[lmap pin $link_pins {get_property $pin slack_min}]]]
    report_checks -path_delay min -corner ss -to $link_pins -format full_clock_expanded > $out/scan_link_hold.rpt
    hold_scan_off
}
report_checks -path_delay max -corner ss -to $changed_pins -format full_clock_expanded -fields {capacitance slew fanout} > $out/changed_setup_ss.rpt
report_checks -path_delay min -corner ff -to $changed_pins -format full_clock_expanded > $out/changed_hold_ff.rpt
report_checks -path_delay max -corner ss -from [lsort -unique $source_pins] -format full_clock_expanded -fields {capacitance slew fanout} > $out/source_setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt
set summary [open $out/summary.txt w]
dict for {key value} $figures {
    puts $summary "$key $value"
}
close $summary
puts "eco: $figures"

if {$markers > 0 || $faults > 0 || $antennas > 0} {
    error "the ECO'd routes are not clean"
}
if {[dict get $figures electrical_violations] > 0} {
    error "touched nets are over their slew or capacitance limits"
}
foreach key {setup_wns_ss hold_wns_ss hold_wns_ff new_hold} {
    if {[dict exists $figures $key] && [dict get $figures $key] < 0} {
        error "$key is [dict get $figures $key] ns in functional mode"
    }
}
if {[dict exists $figures scan_link_hold] && [dict get $figures scan_link_hold] < 0} {
    error "a scan link of a new flop misses hold by [dict get $figures scan_link_hold] ns"
}
