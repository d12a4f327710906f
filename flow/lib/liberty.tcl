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

# Derated delays from delays.tcl. The writer gives conditional arcs in a
# form that the reader does not match (STA-0191), and their unconditional
# line annotates them.
suppress_message STA 191

# =============================================================================
# Late and early models
# =============================================================================
set late_arcs  $out/${design}_${corner}_late_arcs.lib
set early_arcs $out/${design}_${corner}_early_arcs.lib
read_sdf $out/${design}_$corner.sdf
report_annotated_delay -cell -net
write_timing_model -library_name ${design}_$corner -cell_name $design $late_arcs

read_sdf $out/${design}_${corner}_early.sdf
report_annotated_delay -cell -net
write_timing_model -library_name ${design}_${corner}_early -cell_name $design $early_arcs

puts [exec python3 [file dirname [info script]]/liberty_finish.py $late_arcs $early_arcs \
          $out/${design}_${corner}_outputs.txt $out/${design}_$corner.lib $out/${design}_${corner}_early.lib]
file delete $late_arcs $early_arcs $out/${design}_$corner.sdf $out/${design}_${corner}_early.sdf \
    $out/${design}_${corner}_outputs.txt
