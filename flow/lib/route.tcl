# =============================================================================
# route.tcl
# Detailed routing
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database with the clock nets
# routed, from route_clock_pins.tcl)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl

set_routing_layers -signal $signal_layers

# =============================================================================
# Every other net
# =============================================================================
# The clock nets keep their wires, and every other net is routed from the
# guides of global routing.
read_guides $out/guides.txt
detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1

check_antennas -report_file $out/antenna.rpt
write_db $out/$design.odb
