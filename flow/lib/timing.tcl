# =============================================================================
# timing.tcl
# One mode's timing on a stage database
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database), FLOW_MODE,
# FLOW_PARASITICS (placement or global_routing)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
if {[info exists ::env(FLOW_CLOCKS)]} {
    set ::clock_tree_built 1
}
read_checked_sdc $::env(FLOW_MODE)
set_parasitics_model
estimate_parasitics -$::env(FLOW_PARASITICS)

set mode $::env(FLOW_MODE)
write_report timing_$mode.rpt {
    say "Mode $mode, slow corner, $::env(FLOW_PARASITICS) parasitics (ps)"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    say ""
    report_checks -path_delay max -group_path_count 10 -format end
}
write_report paths_$mode.rpt {
    report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
