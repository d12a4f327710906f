# =============================================================================
# route.tcl
# Global and detailed routing
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (clock tree database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model

set_routing_layers -signal $signal_layers
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

write_db $out/$design.odb
