# =============================================================================
# views.tcl
# Abstract LEF, netlist, parasitics and constraints for integration
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (final database)

source [file dirname [info script]]/common.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
set ::clock_tree_built 1
read_sdc [dict get $timing_modes func]

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
write_sdc -no_timestamp $out/$design.sdc
