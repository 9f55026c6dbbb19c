# Dry run of a level's change cases on its placed spare pool, with the
# ECO's own parts and assignment and without routing. FLOW_BLOCK names the
# level, FLOW_STAGE the stage (default final), SPARE_DB another database
# and FLOW_CASE a Tcl file that edits the design first. DRY_CASES names
# the cases, DRY_NETLISTS the folder of their synthesized netlists, and
# DRY_REACH the farthest a part's cluster may stand from its centre (um).
# A case may be listed as a known miss with its reason: it is reported
# and does not fail the run while it misses, and fails once it fits.

source flow/lib/setup.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl

proc stop {text} {
    puts "FAIL $text"
    puts "DRY RUN FAILED"
    exit 1
}

foreach name {DRY_CASES DRY_NETLISTS DRY_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set reach $::env(DRY_REACH)
if {![regexp {^[0-9]+(\.[0-9]+)?$} $reach]} {
    stop "unparsed reach DRY_REACH=$reach, expected a distance in um"
}
if {![file readable $::env(DRY_CASES)]} {
    stop "can't read $::env(DRY_CASES)"
}
source $::env(DRY_CASES)

# Database
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set database $build/$stage/$block.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} {
    set database $::env(SPARE_DB)
}
if {![file readable $database]} {
    stop "can't read $database"
}
read_db $database
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    source $::env(FLOW_CASE)
}
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set reach_units [expr {int($reach * $units)}]

set pool [eco_pool]
if {[dict size [dict get $pool free]] == 0} {
    stop "no free spare in $database"
}
set registers [eco_block_registers]

proc um {value} {
    format %.1f [expr {double($value) / $::units}]
}

# Register centres of a name pattern, in which brackets stand for themselves
proc register_centres {pattern} {
    global registers
    set escaped [string map {[ \\[ ] \\]} $pattern]
    set found [dict filter $registers key $escaped]
    if {![dict size $found]} {
        error "no register $pattern in the block"
    }
    lmap inst [dict values $found] {eco_centre $inst}
}

# Input nets of a netlist's module, bit by bit
proc module_inputs {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set nets {}
    foreach {match range name} [regexp -all -inline {\minput\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend nets "$name\[$bit\]"
            }
        } else {
            lappend nets $name
        }
    }
    if {![llength $nets]} {
        error "no module inputs in $path"
    }
    return $nets
}

# Parts of one case: {cells {NAME MASTER ...} centre {X Y}}. A case that
# names the ECO's own procedure for its groups of copies (one netlist for
# each form) takes the parts that the ECO stage makes of them
# (eco_insert_parts). Otherwise a case with copies
# places its whole netlist once for each copy, each part at the registers
# that the copy names, and a case with changed registers takes the fan-in
# cones of those registers and places each part at the registers that it
# feeds, as the engine's ECO stage does.
proc case_parts {case spec path} {
    set cells [eco_read_netlist $path]
    set parts {}
    if {[dict exists $spec insert]} {
        source [dict get $spec insert_source]
        set netlists [dict create]
        dict for {form module} [dict get $spec forms] {
            dict set netlists $form [file join [file dirname $path] $module.v]
        }
        foreach {group_cells copies} [[dict get $spec insert] $netlists] {
            lappend parts {*}[dict get [eco_insert_parts $group_cells $copies] parts]
        }
        return $parts
    }
    if {[dict exists $spec changed]} {
        set found [eco_cone $cells [dict get $spec changed] [dict get $spec prefix]]
        set places [dict create]
        dict for {register net} [dict get $found targets] {
            dict lappend places $net [lindex [register_centres "[dict get $spec prefix]$register"] 0]
        }
        set inputs [concat [dict keys [dict get $found sources]] [dict keys [dict get $found constants]]]
        foreach names [eco_parts $cells [dict keys [dict get $found cone]] $inputs] {
            set points {}
            set members {}
            foreach name $names {
                lappend members $name [dict get $cells $name master]
                dict for {pin net} [dict get $cells $name pins] {
                    if {[dict exists $places $net]} {
                        lappend points {*}[dict get $places $net]
                    }
                }
            }
            lappend parts [dict create cells $members centre [eco_mean $points]]
        }
        return $parts
    }
    set names {}
    set inputs [module_inputs $path]
    dict for {name cell} $cells {
        if {[dict get $cell master] eq $::spare_tie} {
            dict for {pin net} [dict get $cell pins] {
                lappend inputs $net
            }
            continue
        }
        lappend names $name
        dict for {pin net} [dict get $cell pins] {
            if {[regexp {'[bhd]} $net]} {
                lappend inputs $net
            }
        }
    }
    set groups [eco_parts $cells $names $inputs]
    set copy 0
    foreach spec_copy [dict get $spec copies] {
        incr copy
        set points {}
        foreach pattern [dict get $spec_copy centre] {
            lappend points {*}[register_centres $pattern]
        }
        set centre [eco_mean $points]
        foreach names $groups {
            set members {}
            foreach name $names {
                lappend members "$copy/$name" [dict get $cells $name master]
            }
            lappend parts [dict create cells $members centre $centre]
        }
    }
    return $parts
}

puts "dry run of $block in $database: [dict size [dict get $pool centres]] clusters with free spares, reach $reach um"
set failed {}
foreach {case spec} $spare_cases {
    set path [expr {[dict exists $spec netlist] ? [dict get $spec netlist] : "$::env(DRY_NETLISTS)/$case/[dict get $spec module].v"}]
    if {![file readable $path]} {
        puts "FAIL case $case: can't read $path"
        lappend failed $case
        continue
    }
    if {[catch {case_parts $case $spec $path} parts]} {
        puts "FAIL case $case: $parts"
        lappend failed $case
        continue
    }
    if {[catch {eco_assign $parts $pool $reach_units} given]} {
        if {[dict exists $spec miss]} {
            puts "MISS case $case, listed: [dict get $spec miss]"
            puts "  $given"
            continue
        }
        puts "FAIL case $case: a part finds no cluster within reach"
        puts "  $given"
        lappend failed $case
        continue
    }
    if {[dict exists $spec miss]} {
        puts "FAIL case $case is listed as a miss but fits: take it off the list"
        lappend failed $case
    }

    # Each part's clusters, the one with most of its cells first, and the
    # farthest of them from the part's centre
    set index 0
    set farthest 0
    set cell_count 0
    foreach part $parts {
        incr index
        lassign [dict get $part centre] x y
        set taken [dict create]
        foreach {name master} [dict get $part cells] {
            regexp {^[a-z]+_([0-9]+)_} [[dict get $given $name] getName] -> cluster
            dict incr taken $cluster
            incr cell_count
        }
        set clusters [lsort -integer -decreasing -stride 2 -index 1 $taken]
        set distance 0
        foreach {cluster count} $clusters {
            lassign [dict get $pool centres $cluster] cluster_x cluster_y
            set distance [expr {max($distance, abs($cluster_x - $x) + abs($cluster_y - $y))}]
        }
        set farthest [expr {max($farthest, $distance)}]
        set shown [join [lmap {cluster count} $clusters {format "%s (%d)" $cluster $count}] ", "]
        puts [format "%-24s part %2d at %s, %s um: %2d cells in cluster %s, %s um" $case $index [um $x] [um $y] \
            [expr {[llength [dict get $part cells]] / 2}] $shown [um $distance]]
    }
    puts [format "%-24s %d parts, %d cells, farthest cluster %s um" $case [llength $parts] $cell_count [um $farthest]]
}

if {[llength $failed]} {
    puts "DRY RUN FAILED: [join $failed {, }]"
    exit 1
}
puts "DRY RUN PASSED"
