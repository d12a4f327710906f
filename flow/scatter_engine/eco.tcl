# =============================================================================
# eco.tcl
# scatter_engine repair round on the routed database
# =============================================================================
# Sourced by the ECO stage with the routed database, both corners and the
# extracted parasitics loaded. Slew, hold and setup misses left by the
# extracted wires are repaired, the placed cells stay where they are, and only
# new and resized cells are legalized.

set eco_block [ord::get_db_block]

# Clock cells above the leaves
# Their nets were routed on M6 and M7 in a pass of their own, with M2 to M5
# closed, and a net routed again here would not be held there. Every cell on
# these nets therefore keeps its place and its size through the round.
source $::env(FLOW_BLOCK)/clock_routes.tcl
set eco_clock_cells [dict create]
foreach net [upper_clock_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $eco_clock_cells [$inst getName]]} continue
        dict set eco_clock_cells [$inst getName] [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
puts "eco: [dict size $eco_clock_cells] clock cells above the leaves held in place"

set eco_cells [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# =============================================================================
# Slew on the extracted wires
# =============================================================================
# repair_design judges a net by its own wire estimate. On run 15 it left the
# enable net of lane 0's lookup gate copies as it was, although the routed
# net (235 um of wire over a 37 x 43 um box) gave 425 ps at eight copies. A
# signal net whose loads exceed the slew limit by more than the repair margin
# on the extracted parasitics gets a buffer at the centroid of those loads,
# which then drives them alone. Smaller excesses are left to the repair and
# to the swap stage.
set eco_slew_buffer BUFx4f_ASAP7_75t_R
set eco_slew_report $out/slew_extracted.rpt
sta::redirect_file_begin $eco_slew_report
report_check_types -max_slew -violators
sta::redirect_file_end

set eco_slew_loads [dict create]
set eco_slew_file [open $eco_slew_report]
foreach line [split [read $eco_slew_file] "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
    if {$slew <= $limit * (1.0 + $repair_slew_margin / 100.0)} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $eco_slew_loads [$net getName]] || $name ni [dict get $eco_slew_loads [$net getName]]} {
        dict lappend eco_slew_loads [$net getName] $name
    }
}
close $eco_slew_file

set units [[ord::get_db_block] getDbUnitsPerMicron]
dict for {net_name pins} $eco_slew_loads {
    set x 0.0
    set y 0.0
    foreach name $pins {
        set box [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / $units}]
    set y [expr {$y / [llength $pins] / $units}]
    set net_option [expr {[llength $pins] > 1 ? [list -net $net_name] : {}}]
    insert_buffer -buffer_cell $eco_slew_buffer {*}$net_option -load_pins [lmap name $pins {sta::find_pin $name}] \
        -location [list $x $y] -buffer_name eco_slew
    puts [format "eco: %s buffers %d loads over the slew limit at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
}

# =============================================================================
# Slew, hold and setup
# =============================================================================
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -match_cell_footprint

# Setup repair would take the slew buffers out again, since it judges the
# nets by its own estimate. They are held only from here on, because
# repair_design stops with an error (RSZ-3006) on a net whose load it cannot
# buffer past: on run 24 the buffer at a rank memory's data pin, the net's
# only load.
set eco_slew_buffers {}
foreach inst [$eco_block getInsts] {
    if {[string match eco_slew* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend eco_slew_buffers $inst
    }
}
puts "eco: [llength $eco_slew_buffers] buffers on nets over the slew limit on the extracted wires"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 \
    -max_utilization $repair_max_utilization
read_checked_sdc shift
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 \
    -max_utilization $repair_max_utilization
read_checked_sdc func

# Setup repair may buffer and clone, since every signal net is routed again
# below. Legalization after global routing left run 15 at -48 ps where the
# repair had reached +0.5 ps, and cell sizing alone may not win that back.
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
foreach inst $eco_slew_buffers {
    $inst setDoNotTouch 0
}
detailed_placement

# Only the new and resized cells are legalized, among the locked ones. A
# resized cell can still overlap a locked neighbour (place16442 on _88634_
# on run 14), so the cells that a new or resized cell overlaps are unlocked
# and legalized once more, which moves fewer cells than freeing all of them.
set eco_moved_rows [dict create]
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq $now} continue
    set box [$inst getBBox]
    dict lappend eco_moved_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set eco_unlocked 0
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set box [$inst getBBox]
    if {![dict exists $eco_moved_rows [$box yMin]]} continue
    foreach span [dict get $eco_moved_rows [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        $inst setPlacementStatus PLACED
        incr eco_unlocked
        break
    }
}
puts "eco: $eco_unlocked locked cells overlapped by new or resized ones, legalized again"
detailed_placement
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
dict for {name held} $eco_clock_cells {
    lassign $held inst status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
}
check_placement -verbose

# Changed cells and their nets
set eco_changed 0
set eco_nets [dict create]
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq $now} continue
    incr eco_changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set eco_nets [$net getName] $net
        }
    }
}

# Every signal net is routed again from its guides, the clock nets apart,
# which keep the wires that the routing stage laid first on M6 and M7. On run
# 14 an incremental route of only the changed nets and their neighbours
# stopped three times with DRT-1231 on the SE pin of a flop that no change
# had touched. Without the old wires the router computes every pin's access
# afresh, as in the routing stage.
set eco_rerouted 0
foreach net [$eco_block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $eco_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr eco_rerouted
    }
}
puts "eco: $eco_changed new or changed cells, [dict size $eco_nets] nets on them, $eco_rerouted nets routed again"

global_route -end_incremental
set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/drc_eco.rpt -verbose 1
