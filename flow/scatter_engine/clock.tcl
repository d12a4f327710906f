# =============================================================================
# clock.tcl
# core_clk trunk from the south-west port to the sink centroid
# =============================================================================
# The trunk is designed on the placed block: SLVT buffers on M6 and M7 from
# the core_clk pin at the south-west corner to a tree root at the centroid of
# the core_clk sinks. Until it is built, this script measures the centroid and
# the trunk length for the clock stage's report, and the tree builder drives
# the whole net.

set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_layers {M6 M7}

set trunk_block [ord::get_db_block]
set trunk_units [$trunk_block getDbUnitsPerMicron]
set sink_x 0.0
set sink_y 0.0
set sinks  0
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
set clock_pin [lindex [[$trunk_block findBTerm core_clk] getBPins] 0]
set port_box  [$clock_pin getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $trunk_units}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $trunk_units}]
if {$sinks} {
    set root_x [expr {$sink_x / $sinks / $trunk_units}]
    set root_y [expr {$sink_y / $sinks / $trunk_units}]
    puts [format "clock: %d register clock pins, centroid (%.1f, %.1f) um, port (%.1f, %.1f) um, trunk %.1f um" \
        $sinks $root_x $root_y $port_x $port_y [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]
}
