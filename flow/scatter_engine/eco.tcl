# =============================================================================
# eco.tcl
# scatter_engine repair round on the routed database
# =============================================================================
# Sourced by the ECO stage with the routed database, both corners and the
# extracted parasitics loaded. Slew, hold and setup misses left by the
# extracted wires are repaired, the placed cells stay where they are, and only
# new and resized cells are legalized.

set eco_block [ord::get_db_block]
set eco_cells [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# =============================================================================
# Slew, hold and setup
# =============================================================================
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -match_cell_footprint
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
