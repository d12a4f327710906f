# =============================================================================
# route.tcl
# Detailed routing
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (global route database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl

set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1

check_antennas -report_file $out/antenna.rpt
write_db $out/$design.odb
