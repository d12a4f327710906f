# =============================================================================
# liberty.tcl
# Timing model of the block at one corner
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (final database), FLOW_CORNER
# One corner is loaded per session, because a model written with several
# corners loaded carries the slow clock-to-output into every view.

source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
read_stage_db $::env(FLOW_INPUT) [list $corner]

# Views are written without drivers, which the model would add to every arc
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc [dict get $timing_modes func]
read_spef $out/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
