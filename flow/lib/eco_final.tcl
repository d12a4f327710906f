# =============================================================================
# eco_final.tcl
# Fill, checks and change figures of a functional ECO
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database from
# eco_repair.tcl), FLOW_SPEF (its extracted parasitics), FLOW_START (the
# released database that the change started from), FLOW_DRC (the router's
# violation reports of the ECO's routes)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
set ::clock_tree_built 1
read_checked_sdc func
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# =============================================================================
# Fill
# =============================================================================
# Only the sites that the change cleared are empty. Each flavour's implant
# needs fillers of its own flavour, as in the final stage.
set fillers {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_supplies
check_placement -verbose

# =============================================================================
# Router check
# =============================================================================
# The router's own reports of the ECO routes, and its checker over the
# changed cells and wires, grown by check_reach_um
set check_reach_um 10.0
set router_violations 0
foreach path [split $::env(FLOW_DRC)] {
    set channel [open $path]
    incr router_violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}

# =============================================================================
# Figures against the start
# =============================================================================
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOW_START)
set start_block [[$start_db getChip] getBlock]

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set words {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    return $words
}

set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0 \
    fill_added 0 fill_removed 0 nets_added 0 nets_removed 0]
set listed [dict create cells_added {} cells_removed {} cells_resized {} cells_moved {}]
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fill [[$inst getMaster] isFiller]
    set before [$start_block findInst $name]
    if {$before eq "NULL"} {
        if {$fill} {
            dict incr figures fill_added
        } else {
            dict incr figures cells_added
            dict lappend listed cells_added $name
            lappend changed_boxes [$inst getBBox]
        }
        continue
    }
    if {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
        dict incr figures cells_resized
        dict lappend listed cells_resized "$name [[$before getMaster] getName] [[$inst getMaster] getName]"
    }
    if {[$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
        dict incr figures cells_moved
        dict lappend listed cells_moved $name
    }
}
foreach inst [$start_block getInsts] {
    if {[$block findInst [$inst getName]] ne "NULL"} continue
    if {[[$inst getMaster] isFiller]} {
        dict incr figures fill_removed
    } else {
        dict incr figures cells_removed
        dict lappend listed cells_removed [$inst getName]
    }
}
foreach net [$block getNets] {
    set before [$start_block findNet [$net getName]]
    if {$before eq "NULL"} {
        dict incr figures nets_added
    } elseif {[wire_signature $net] ne [wire_signature $before]} {
        dict incr figures nets_rerouted
    } else {
        continue
    }
    foreach iterm [$net getITerms] {
        lappend changed_boxes [[$iterm getInst] getBBox]
    }
}
foreach net [$start_block getNets] {
    if {[$block findNet [$net getName]] eq "NULL"} {
        dict incr figures nets_removed
    }
}

# Every signal net with more than one pin has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
odb::dbDatabase_destroy $start_db

# Router check round the changed cells and wires. The checker also marks
# wires cut at the edges of its tiles, which are fixed to the die, so its
# markers are compared with the start's in a step of their own.
set reach [expr {round($check_reach_um * $units)}]
set check_box {}
if {[llength $changed_boxes]} {
    set check_box [list \
        [expr {max([[$block getDieArea] xMin], [tcl::mathfunc::min {*}[lmap box $changed_boxes {$box xMin}]] - $reach)}] \
        [expr {max([[$block getDieArea] yMin], [tcl::mathfunc::min {*}[lmap box $changed_boxes {$box yMin}]] - $reach)}] \
        [expr {min([[$block getDieArea] xMax], [tcl::mathfunc::max {*}[lmap box $changed_boxes {$box xMax}]] + $reach)}] \
        [expr {min([[$block getDieArea] yMax], [tcl::mathfunc::max {*}[lmap box $changed_boxes {$box yMax}]] + $reach)}]]
    drt::check_drc -box $check_box -output_file $out/drc_check.rpt
} else {
    close [open $out/drc_check.rpt w]
}
set channel [open $out/check_box.txt w]
puts $channel $check_box
close $channel

# =============================================================================
# Timing
# =============================================================================
set worst [dict create]
foreach mode {func shift} {
    read_checked_sdc $mode
    dict set worst $mode,setup [sta::worst_slack -max -corner slow]
    dict set worst $mode,hold  [sta::worst_slack -min -corner fast]
    write_report timing_$mode.rpt {
        say "Mode $mode, extracted parasitics (ps)"
        say [format "worst setup slack at SS %8.1f" [dict get $worst $mode,setup]]
        say [format "worst hold slack at FF  %8.1f" [dict get $worst $mode,hold]]
        report_tns -max -digits 1
        report_tns -min -digits 1
        report_checks -path_delay max -scenes slow -group_path_count 5 -format end
        report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    }
}

# =============================================================================
# Report
# =============================================================================
set channel [open $out/eco.rpt w]
puts $channel "Change against $::env(FLOW_START)"
puts $channel ""
foreach key {cells_added cells_removed cells_resized cells_moved nets_rerouted nets_added nets_removed \
        fill_added fill_removed} {
    puts $channel [format "%-28s %8d" $key [dict get $figures $key]]
}
puts $channel [format "%-28s %8d" router_violations $router_violations]
puts $channel [format "%-28s %8d" nets_without_wires [llength $unrouted]]
foreach mode {func shift} {
    puts $channel [format "%-28s %8.1f ps" "$mode setup slack SS" [dict get $worst $mode,setup]]
    puts $channel [format "%-28s %8.1f ps" "$mode hold slack FF" [dict get $worst $mode,hold]]
}
dict for {key names} $listed {
    if {![llength $names]} continue
    puts $channel ""
    puts $channel $key
    foreach name $names {
        puts $channel "  $name"
    }
}
close $channel

if {[llength $unrouted]} {
    error "eco_final: [llength $unrouted] nets without wires: [join [lrange $unrouted 0 20] {, }]"
}
if {[dict get $figures cells_moved] > 0} {
    error "eco_final: [dict get $figures cells_moved] start cells moved, see $out/eco.rpt"
}
if {$router_violations > 0} {
    error "eco_final: $router_violations router violations, see $out/eco.rpt"
}

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
