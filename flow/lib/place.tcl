# =============================================================================
# place.tcl
# Repair at the slow corner and detailed placement
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (global placement database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
read_checked_sdc func
set_parasitics_model
dont_use_cells
estimate_parasitics -placement

write_report before_repair.rpt {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
}

# =============================================================================
# Electrical repair
# =============================================================================
repair_electrical

# =============================================================================
# Setup repair
# =============================================================================
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
detailed_placement

# =============================================================================
# Repair on global-route parasitics
# =============================================================================
# Routes on M2 to M7 with a quarter of M6 and M7 reserved come out longer and
# more resistive than the placement estimate, so the worst paths are repaired
# again on the global router's wires, rerouted incrementally. That route also
# gives the congestion report.
source [file dirname [info script]]/report.tcl
report_congestion
estimate_parasitics -global_routing
write_report before_groute_repair.rpt {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
}
global_route -start_incremental -allow_congestion
repair_electrical
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental -allow_congestion

# =============================================================================
# Legalization
# =============================================================================
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $out/$design.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
write_report timing_groute.rpt {
    say "Slow corner, global-route parasitics (ps)"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 5 -format end
}
write_report paths_groute.rpt {
    report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
estimate_parasitics -placement
report_stage
save_pictures
report_ir_drop
