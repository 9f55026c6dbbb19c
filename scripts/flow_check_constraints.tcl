# Landing check of a placed level in one mode: every constraint matches
# something, no endpoint is unconstrained, every macro is legal and every
# supply pin is connected. FLOW_BLOCK, FLOW_STAGE and FLOW_MODE name them;
# FLOW_SDC and FLOW_CASE give a bad case of constraints and database edits.

source flow/lib/setup.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
read_db build/$block/$stage/$block.odb
set block_db [ord::get_db_block]
set sdc constraints/$block/$mode.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc $::env(FLOW_SDC)
}
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Constraints as sign-off reads them, with nothing unmatched
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$read_error} {
    fail "$sdc: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR|not found} $line]} {
        fail "$sdc: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Endpoints and clocks
# Spare flops have their clock tied low, so they stand apart here
proc tied_spare_pin {name} {
    if {![regexp {^(spare_[^/]+)/([A-Z_]+)$} $name -> inst_name pin_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set groups {}
set spare_pins 0
foreach line [split [string trim [sta::redirect_string_end]] \n] {
    if {![string match " *" $line]} {
        lappend groups $line {}
    } elseif {[tied_spare_pin [string trim $line]]} {
        incr spare_pins
    } else {
        lset groups end [concat [lindex $groups end] [list $line]]
    }
}
set text ""
foreach {header pins} $groups {
    if {[llength $pins] || ![string match "*unclocked*" $header]} {
        append text $header \n [join $pins \n] \n
    }
}
set text [string trim $text]
puts "check: $spare_pins unclocked pins of spare flops with their clock tied"
if {$text ne ""} {
    fail "unconstrained in $mode: [lindex [split $text \n] 0]"
    puts $text
}

# Macros: placed, inside the die, on the manufacturing grid, apart
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block_db getDieArea]
set macros {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, and a connected grid
set open 0
foreach inst [$block_db getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            if {$open < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}

if {$failures} {
    puts "CONSTRAINT AND GRID CHECK FAILED in $mode: $failures"
    exit 1
}
puts "CONSTRAINT AND GRID CHECK PASSED in $mode"
