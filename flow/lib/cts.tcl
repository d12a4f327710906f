# =============================================================================
# cts.tcl
# Clock tree, timing repair after the tree, legalization
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (placed database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
read_checked_sdc func
set_parasitics_model
dont_use_cells
estimate_parasitics -placement

# =============================================================================
# Trunk and tree
# =============================================================================
source $::env(FLOW_BLOCK)/clock.tcl
set_wire_rc -clock -layers $trunk_layers
clock_tree_synthesis -root_buf $trunk_buffer -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets

# Port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc [dict get $timing_modes func]
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
# Setup only. Hold on the memory inputs needs the memories' clock pins taken
# off the macro tree first, and its repair comes with the designed trunk.
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $out/$design.odb
estimate_parasitics -placement
report_stage
