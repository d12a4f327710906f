# =============================================================================
# reroute.tcl
# Router violations and slew left by the ECO round
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (ECO database), FLOW_DRC (the
# router's violation report of that database), FLOW_SPEF (its extracted
# parasitics)
#
# The ECO round routes every signal net again, and its router can end with a
# few violations that its own repair passes did not clear (on run 22, one M2
# spacing between net16325 and the edge of rank RAM 3). Each net named in a
# violation, and each signal net of the standard cells within reroute_reach_um
# of it, loses its wires and is routed again with every other wire kept.
# Clock nets above the leaves keep theirs, since they were routed on M6 and M7
# with the lower layers closed. A database with no violation and no slew miss
# is written as it was read.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model
dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

set reroute_reach_um 2.0

# =============================================================================
# Violations
# =============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($reroute_reach_um * $units)}]
set boxes {}
set named {}
set report [open $::env(FLOW_DRC)]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            lappend named $name
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
            [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
    } elseif {[string trim $line] ne "" && ![regexp {^violation type:} $line]} {
        error "reroute: unread line in $::env(FLOW_DRC): $line"
    }
}
close $report
puts "reroute: [llength $boxes] router violations in $::env(FLOW_DRC)"

# =============================================================================
# Slew on the round's new wires
# =============================================================================
# The ECO round judges slew on the wires that it then routes again, and the
# new route of a net can be much slower. On run 25 the far loads of net16128
# (108 loads over 29 x 15 um) went from 259 ps to 337 ps at less wire
# capacitance, because the new route reached them on a longer resistive path.
# Each signal net with loads over the slew limit on the round's own extracted
# wires gets a buffer at the centroid of those loads, which then drives them
# alone. Both nets are routed again below.
set slew_buffer BUFx4f_ASAP7_75t_R
set slew_report $out/slew_eco.rpt
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end

set slew_loads [dict create]
set slew_file [open $slew_report]
foreach line [split [read $slew_file] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $slew_loads [$net getName]] || $name ni [dict get $slew_loads [$net getName]]} {
        dict lappend slew_loads [$net getName] $name
    }
}
close $slew_file
puts "reroute: [dict size $slew_loads] signal nets with loads over the slew limit"

# The stage runs as openroad's main script, where return is an error (run 25,
# the first ECO round to end without a violation)
if {[llength $boxes] == 0 && [dict size $slew_loads] == 0} {
    write_db $out/$design.odb
    exit 0
}

global_route -start_incremental
set nets [dict create]
set slew_buffers 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
dict for {net_name pins} $slew_loads {
    set x 0.0
    set y 0.0
    foreach name $pins {
        set box [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / $units}]
    set y [expr {$y / [llength $pins] / $units}]
    set net_option [expr {[llength $pins] > 1 ? [list -net $net_name] : {}}]
    insert_buffer -buffer_cell $slew_buffer {*}$net_option -load_pins [lmap name $pins {sta::find_pin $name}] \
        -location [list $x $y] -buffer_name reroute_slew
    puts [format "reroute: %s buffers %d loads over the slew limit at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
}
foreach inst [$block getInsts] {
    if {![string match reroute_slew* [$inst getName]]} continue
    incr slew_buffers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "reroute: $slew_buffers slew buffers, [dict size $nets] nets on them"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# =============================================================================
# Nets
# =============================================================================
set held [dict create]
foreach net [upper_clock_nets] {
    dict set held [$net getName] 1
}
foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "reroute: net $name of the violation report is not in the database"
    }
    dict set nets [$net getName] $net
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
        break
    }
}

set rerouted 0
dict for {name net} $nets {
    if {[dict exists $held $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "reroute: $rerouted nets routed again"
global_route -end_incremental

set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/drc_reroute.rpt -verbose 1
write_db $out/$design.odb
