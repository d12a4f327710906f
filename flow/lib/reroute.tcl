# =============================================================================
# reroute.tcl
# Nets at the router's leftover violations, routed again
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (ECO database), FLOW_DRC (the
# router's violation report of that database)
#
# The ECO round routes every signal net again, and its router can end with a
# few violations that its own repair passes did not clear (on run 22, one M2
# spacing between net16325 and the edge of rank RAM 3). Each net named in a
# violation, and each signal net of the standard cells within reroute_reach_um
# of it, loses its wires and is routed again with every other wire kept.
# Clock nets above the leaves keep theirs, since they were routed on M6 and M7
# with the lower layers closed. A database with no violation is written as it
# was read.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl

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

# The stage runs as openroad's main script, where return is an error (run 25,
# the first ECO round to end without a violation)
if {[llength $boxes] == 0} {
    write_db $out/$design.odb
    exit 0
}

# =============================================================================
# Nets
# =============================================================================
set held [dict create]
foreach net [upper_clock_nets] {
    dict set held [$net getName] 1
}
set nets [dict create]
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

global_route -start_incremental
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
