# =============================================================================
# route_clock_pins.tcl
# Upper clock nets routed again within their own pin windows
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database from route_clock.tcl)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl

set_routing_layers -signal $signal_layers

# =============================================================================
# Nets below M6 away from their own pins
# =============================================================================
# Each such net loses its wires and is routed again alone with the other
# clock nets' wires kept. M2 to M5 are closed except round its own pins and
# round the other nets' wires below M6, which would otherwise overlap the
# obstructions and be routed again too. The pass runs in a session of its
# own, since the router keeps the obstructions of an earlier pass for the
# rest of a session.
set pin_access_um 1.0
set wire_window_um 0.15
set stray {}
set windows {}
foreach net [upper_clock_nets] {
    set points [stray_lower_points $net $pin_access_um]
    if {$points > 0} {
        lappend stray $net
        puts "rules: [$net getName] has $points wire points below M6 beyond $pin_access_um um of its pins"
    } else {
        lappend windows {*}[lower_wire_boxes $net $wire_window_um]
    }
}
puts "rules: [llength $stray] clock nets above the leaves routed again within their own pin windows"

# The stage runs as openroad's main script, where return is an error
if {[llength $stray] == 0} {
    write_db $out/clock_pins.odb
    exit 0
}

foreach net $stray {
    odb::dbWire_destroy [$net getWire]
}
set closed [close_lower_layers $stray $windows]
detailed_route -output_drc $out/drc_clock_pins.rpt -verbose 1
foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}

set left 0
foreach net $stray {
    if {[$net getWire] eq "NULL" || [stray_lower_points $net $pin_access_um] > 0} {
        incr left
        puts "rules: [$net getName] still reaches below M6 away from its pins, or has no wire"
    }
}
puts "rules: $left of [llength $stray] nets routed again still off M6 and M7 away from their pins"
write_db $out/clock_pins.odb
