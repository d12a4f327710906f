# =============================================================================
# extract.tcl
# Parasitics of a routed database and timing in both modes
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (routed database), FLOW_NAME
# Extraction drops the detailed router's patches from the wires, so it runs
# in a session of its own that never writes the database.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

set name $::env(FLOW_NAME)
read_stage_db $::env(FLOW_INPUT) {SS FF}
set ::clock_tree_built 1
read_checked_sdc func

# One rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$name.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/$name.spef
}

# One report per mode; the constraints are read outside the report, whose
# stream cannot be nested with the constraint check's
foreach mode {func shift} {
    read_checked_sdc $mode
    write_report timing_${name}_$mode.rpt {
        say "Mode $mode, slow and fast corners, extracted parasitics (ps)"
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
    }
}
