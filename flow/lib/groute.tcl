# =============================================================================
# groute.tcl
# Global routing, antenna repair, timing on the global routes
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
dont_use_cells

# =============================================================================
# Global route
# =============================================================================
# The clock range comes from the rules script and holds the nets above the
# leaves, which the clock stage marked, to M6 and M7.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose

# =============================================================================
# Repair on the global routes
# =============================================================================
# The clock's leaf nets and the long buses come out slower on their routes
# than in the placement estimate, and the clock gates' enables lose the
# most, since a gate's clock pin sits high in its branch. Setup and then
# hold are repaired on global-route parasitics in both modes, rerouted
# incrementally.
estimate_parasitics -global_routing
write_report before_repair.rpt {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 30 \
    -max_utilization $repair_max_utilization
read_checked_sdc shift
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 30 \
    -max_utilization $repair_max_utilization
read_checked_sdc func
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# =============================================================================
# Legalization
# =============================================================================
# The kit has no antenna diode cell, so antennas are checked after detailed
# routing, where the router's own layer changes repair them.
check_placement -verbose
global_connect
check_supplies

write_db $out/$design.odb
write_guides $out/$design.guide

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
write_report timing_groute.rpt {
    say "Slow and fast corners, global-route parasitics (ps)"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}
report_stage
