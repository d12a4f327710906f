# =============================================================================
# eco_route.tcl
# Routes the nets that a functional ECO changed
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database from eco_apply.tcl),
# FLOW_NETS (its changed nets, one a line)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_edit.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl
source $::env(FLOW_BLOCK)/eco_change.tcl

set nets {}
set channel [open $::env(FLOW_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name of $::env(FLOW_NETS) is not in the database"
    }
    lappend nets $net
}
close $channel

# =============================================================================
# Routing
# =============================================================================
set strays [clock_strays]
lassign [route_changed_nets $nets $eco_long_pin_reach_um $out/drc_route.rpt] changed joins
puts "eco_route: $changed changed nets routed, $joins more for the long-pin rule"

check_clock_strays $strays

write_db $out/$design.odb
