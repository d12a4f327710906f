# =============================================================================
# eco.tcl
# Extraction, timing and the block's changes on the routed database
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (routed database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model
dont_use_cells

# Parasitics of the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X

proc extract_routed {name} {
    global out platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$name.spef
    }
}

proc report_modes {name} {
    write_report $name {
        foreach mode {func shift} {
            read_checked_sdc $mode
            say "Mode $mode, slow and fast corners, extracted parasitics (ps)"
            report_worst_slack -max -digits 1
            report_tns -max -digits 1
            report_worst_slack -min -digits 1
            report_tns -min -digits 1
            report_checks -path_delay max -group_path_count 5 -format end
            report_checks -path_delay min -group_path_count 5 -format end
        }
        read_checked_sdc func
    }
}

extract_routed routed
report_modes timing_routed.rpt

# =============================================================================
# Block changes
# =============================================================================
source $::env(FLOW_BLOCK)/eco.tcl

check_placement -verbose
global_connect
check_supplies
write_db $out/$design.odb

extract_routed eco
report_modes timing_eco.rpt
