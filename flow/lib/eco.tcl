# =============================================================================
# eco.tcl
# The block's changes on the routed database
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (routed database), FLOW_SPEF
# (its extracted parasitics)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model
dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

source $::env(FLOW_BLOCK)/eco.tcl

check_placement -verbose
global_connect
check_supplies
write_db $out/$design.odb
