# =============================================================================
# route_clock.tcl
# Detailed routing of the upper clock nets
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (global route database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl

set_routing_layers -signal $signal_layers

# =============================================================================
# Clock nets above the leaves
# =============================================================================
# These nets are routed first and alone, on guides held to M6 and M7 and
# with M2 to M5 closed away from their pins, so that no signal net has taken
# their tracks. Every net's guides are saved for the second step, and only
# the clock nets keep theirs for this pass.
set clock_nets [upper_clock_nets]
hold_clock_guides $clock_nets
write_guides $out/guides.txt
set held [dict create]
foreach net $clock_nets {
    dict set held [$net getName] 1
}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $held [$net getName]]} {
        $net clearGuides
    }
}
set closed [close_lower_layers $clock_nets]
detailed_route -output_drc $out/drc_clock.rpt -verbose 1

# The router keeps the obstructions that it read for the rest of the
# session, even once they leave the database, and routing the other nets
# round them took 30 times as long. They are removed here, and the other
# nets are routed in a session of their own.
foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}
write_db $out/clock.odb
