# =============================================================================
# eco_repair.tcl
# Slew and timing repair of a functional ECO's nets
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database from eco_route.tcl),
# FLOW_SPEF (its extracted parasitics), FLOW_CELLS and FLOW_NETS (new cells
# and changed nets of the apply step, one a line)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_edit.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl
source $::env(FLOW_BLOCK)/eco_change.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model
dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set block [ord::get_db_block]

proc report_modes {name title} {
    foreach mode {func shift} {
        read_checked_sdc $mode
        write_report ${name}_$mode.rpt {
            say "Mode $mode, extracted parasitics, $title (ps)"
            say [format "worst setup slack at SS %8.1f" [sta::worst_slack -max -corner slow]]
            say [format "worst hold slack at FF  %8.1f" [sta::worst_slack -min -corner fast]]
            report_tns -max -digits 1
            report_tns -min -digits 1
            report_checks -path_delay max -scenes slow -group_path_count 5 -format end
            report_checks -path_delay min -scenes fast -group_path_count 5 -format end
        }
    }
    read_checked_sdc func
}

# =============================================================================
# Nets open to repair
# =============================================================================
# The repair buffers the changed nets and the new cells' nets, and every
# other net is held with dont_touch. Start cells stay free, because a
# dont_touch load pin stops buffering before it (RSZ-3006 on the first
# derived change, at a lane's job_last flop), and a start cell that a
# repair then gives another width gets its master back. The flags are
# restored before the database is written.
set new [dict create]
set channel [open $::env(FLOW_CELLS)]
foreach name [split [string trim [read $channel]] "\n"] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco_repair: new cell $name of $::env(FLOW_CELLS) is not in the database"
    }
    dict set new $name 1
}
close $channel

set open_nets [dict create]
set channel [open $::env(FLOW_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set open_nets $name 1
}
close $channel
foreach name [dict keys $new] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set open_nets [$net getName] 1
        }
    }
}

set touch_flags [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
    dict set touch_flags [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
}

# Clock cells above the leaves keep their size, as in the ECO round
set clock_cells [dict create]
foreach net [upper_clock_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}

set start [placement_snapshot]
report_modes before "before the repair"

proc restore_start_widths {} {
    global start
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        set master [lindex [dict get $start $name] 0]
        if {[[$inst getMaster] getName] eq $master} continue
        if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            replace_cell $name $master
            incr restored
        }
    }
    puts "eco_repair: $restored start cells given their own masters back"
}

# =============================================================================
# Slew, hold and setup
# =============================================================================
# Setup repair neither removes nor clones start cells, and swaps no pins on
# them, since their nets keep their wires
repair_electrical
restore_start_widths
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization
read_checked_sdc shift
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization
read_checked_sdc func
restore_start_widths
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization $repair_max_utilization \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
restore_start_widths

# =============================================================================
# Threshold-voltage swaps
# =============================================================================
# What sizing and buffering leave is taken by swapping cells on the failing
# paths to another flavour of the same width, start cells included, which
# keeps their place and pins. Setup swaps go faster and hold swaps slower,
# and a swap stays only while its endpoint gains and the cell's other check
# keeps its slack. Clock cells are left alone.
set swap_flavours {R L SL}
set swap_count    0

proc swap_master {inst step} {
    global swap_flavours
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return NULL
    }
    set index [expr {[lsearch -exact $swap_flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $swap_flavours]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $stem[lindex $swap_flavours $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        return NULL
    }
    return $other
}

proc pin_slack {name min_max} {
    return [get_property [sta::find_pin $name] slack_$min_max]
}

proc swap_round {min_max} {
    global eco_swap_paths swap_count clock_cells
    set check [expr {$min_max eq "max" ? "min" : "max"}]
    set step  [expr {$min_max eq "max" ? 1 : -1}]
    set targets {}
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max 0 \
            -group_path_count $eco_swap_paths -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} continue
            if {[[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]]} continue
            lappend cells [list [$inst getName] [get_full_name $pin]]
        }
        lappend targets [list [get_full_name [$path_end pin]] $cells]
    }
    set swapped 0
    foreach target $targets {
        lassign $target endpoint cells
        set slack [pin_slack $endpoint $min_max]
        foreach cell $cells {
            if {$slack >= 0} break
            lassign $cell name output
            set inst [[ord::get_db_block] findInst $name]
            set other [swap_master $inst $step]
            if {$other eq "NULL"} continue
            set kept [expr {min(0.0, [pin_slack $output $check])}]
            set master [[$inst getMaster] getName]
            replace_cell $name [$other getName]
            set gained [pin_slack $endpoint $min_max]
            if {$gained > $slack && [pin_slack $output $check] >= $kept} {
                set slack $gained
                incr swapped
                incr swap_count
            } else {
                replace_cell $name $master
            }
        }
    }
    return [list [llength $targets] $swapped]
}

foreach mode {func shift func} {
    read_checked_sdc $mode
    foreach min_max {max min} {
        for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
            lassign [swap_round $min_max] failing swapped
            puts "eco_repair: $mode $min_max round $round, $failing failing endpoints, $swapped cells swapped"
            if {$failing == 0 || $swapped == 0} break
        }
    }
}
read_checked_sdc func

# =============================================================================
# Placement of new and resized cells
# =============================================================================
# Repair buffers and new cells of another size are placed again like the
# apply step's cells. A start cell may only have changed flavour.
set placing {}
set swapped_start 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend placing $inst
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master eq [[$inst getMaster] getName]} continue
    if {[dict exists $new $name]} {
        lappend placing $inst
    } elseif {[[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
        incr swapped_start
    } else {
        lappend faults "$name changed from $master to [[$inst getMaster] getName]"
    }
}
if {[llength $faults]} {
    error "eco_repair: start cells resized:\n  [join $faults "\n  "]"
}

set nets [dict create]
set fill_removed 0
if {[llength $placing]} {
    set fill_removed [place_new_cells $placing]
    foreach inst $placing {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
}
set moved {}
foreach name [moved_cells $start] {
    if {![dict exists $new $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco_repair: start cells moved: [join [lrange $moved 0 20] {, }]"
}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        dict set new [$inst getName] 1
    }
}
check_placement -verbose

# Flags back as they were, before the router or the database sees them
dict for {name flag} $touch_flags {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch $flag
    }
}
dict for {name flag} $clock_cells {
    [$block findInst $name] setDoNotTouch $flag
}

# =============================================================================
# Routing of the repair
# =============================================================================
set strays [clock_strays]
set joins 0
if {[dict size $nets]} {
    lassign [route_changed_nets [dict values $nets] $eco_long_pin_reach_um $out/drc_repair.rpt] changed joins
} else {
    set channel [open $out/drc_repair.rpt w]
    close $channel
}
check_clock_strays $strays
puts "eco_repair: [llength $placing] new or resized cells placed, $fill_removed fill cells removed,\
    $swapped_start start cells swapped, [dict size $nets] nets routed again, $joins more for the long-pin rule"

set channel [open $out/new_cells.txt w]
foreach name [lsort [dict keys $new]] {
    puts $channel $name
}
close $channel

global_connect
check_supplies
write_db $out/$design.odb
