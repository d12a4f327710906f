# =============================================================================
# clock_guides_trial.tcl
# Clock pass trial with guides on the pin tree
# =============================================================================
# openroad -no_init -no_splash -threads 3 -exit scripts/clock_guides_trial.tcl
# TRIAL_DB names a global route database and TRIAL_OUT a scratch folder. The
# trial routes the upper clock nets as the routing stage's clock pass does,
# extracts them and reports each net's routed length and the late arrival at
# every leaf buffer's input at SS. With TRIAL_STRAIGHTEN=1, a net whose guides
# leave its pins' bounding box by more than 3 um first gets new guides along
# the spanning tree of its pins. Nothing that the flow reads is written. Exit
# status 2 when it cannot run.

set detour_margin_um 3.0

proc give_up {reason} {
    puts "clock_guides_trial: cannot run: $reason"
    exit 2
}

# =============================================================================
# Guides on the pin tree
# =============================================================================
# An L of M6 then M7 for each edge of Prim's tree on the pin centres, and a
# stack from M1 to M7 over each pin
proc pin_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc straighten_clock_guides {nets} {
    global detour_margin_um
    set block      [ord::get_db_block]
    set tech       [ord::get_db_tech]
    set dbu        [$block getDbUnitsPerMicron]
    set horizontal [$tech findLayer M6]
    set vertical   [$tech findLayer M7]
    set half       [expr {round(0.3 * $dbu)}]
    set margin     [expr {round($detour_margin_um * $dbu)}]
    set rebuilt    0
    foreach net $nets {
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        set centres [lmap box $boxes {pin_centre $box}]
        set xs [lmap centre $centres {lindex $centre 0}]
        set ys [lmap centre $centres {lindex $centre 1}]
        set low_x  [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
        set high_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
        set low_y  [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
        set high_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

        set outside 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $low_x || [$box xMax] > $high_x || [$box yMin] < $low_y || [$box yMax] > $high_y} {
                set outside 1
                break
            }
        }
        if {!$outside} continue

        $net clearGuides
        set tree [list [lindex $centres 0]]
        set rest [lrange $centres 1 end]
        while {[llength $rest]} {
            set best -1
            for {set index 0} {$index < [llength $rest]} {incr index} {
                lassign [lindex $rest $index] x y
                foreach member $tree {
                    lassign $member tx ty
                    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set from $member
                        set chosen $index
                    }
                }
            }
            lassign $from x0 y0
            lassign [lindex $rest $chosen] x1 y1
            odb::dbGuide_create $net $horizontal $horizontal \
                [odb::new_Rect [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]] 0
            odb::dbGuide_create $net $vertical $vertical \
                [odb::new_Rect [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]] 0
            lappend tree [lindex $rest $chosen]
            set rest [lreplace $rest $chosen $chosen]
        }
        foreach box $boxes {
            lassign [pin_centre $box] x y
            set stack [odb::new_Rect [expr {min([$box xMin], $x - $half)}] [expr {min([$box yMin], $y - $half)}] \
                           [expr {max([$box xMax], $x + $half)}] [expr {max([$box yMax], $y + $half)}]]
            for {set level 1} {$level <= [$vertical getRoutingLevel]} {incr level} {
                set layer [$tech findRoutingLayer $level]
                odb::dbGuide_create $net $layer $layer $stack 0
            }
        }
        incr rebuilt
        puts "clock_guides_trial: [$net getName] leaves its pins' box, guides rebuilt on its pin tree"
    }
    puts "clock_guides_trial: $rebuilt clock nets given guides on their pin trees"
}

proc routed_length {wire} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$length / double($dbu)}]
}

if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    foreach name {TRIAL_DB TRIAL_OUT} {
        if {![info exists ::env($name)]} {
            give_up "$name is not set"
        }
    }
    if {![file readable $::env(TRIAL_DB)]} {
        give_up "cannot read $::env(TRIAL_DB)"
    }
    file mkdir $::env(TRIAL_OUT)
    set straighten [expr {[info exists ::env(TRIAL_STRAIGHTEN)] && $::env(TRIAL_STRAIGHTEN) == 1}]
    set ::env(FLOW_OUT) $::env(TRIAL_OUT)
    foreach {name value} {FLOW_BLOCK flow/scatter_engine FLOW_THREADS 3} {
        if {![info exists ::env($name)]} {
            set ::env($name) $value
        }
    }
    source flow/lib/common.tcl
    source flow/lib/checks.tcl
    read_stage_db $::env(TRIAL_DB) {SS}
    source $::env(FLOW_BLOCK)/rules.tcl
    source $::env(FLOW_BLOCK)/clock_routes.tcl
    set_routing_layers -signal $signal_layers

    # =========================================================================
    # Clock pass
    # =========================================================================
    set clock_nets [upper_clock_nets]
    if {![llength $clock_nets]} {
        give_up "$::env(TRIAL_DB) has no clock nets above the leaves"
    }
    hold_clock_guides $clock_nets
    if {$straighten} {
        straighten_clock_guides $clock_nets
    }
    set held [dict create]
    foreach net $clock_nets {
        dict set held [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $held [$net getName]]} {
            $net clearGuides
        }
    }
    set closed [close_lower_layers $clock_nets]
    detailed_route -output_drc $out/drc_clock.rpt -verbose 0
    foreach obstruction $closed {
        odb::dbObstruction_destroy $obstruction
    }

    # =========================================================================
    # Lengths and arrivals
    # =========================================================================
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_nets] {
        if {[$net getWire] eq "NULL"} {
            give_up "[$net getName] was not routed"
        }
        puts [format "clock_guides_trial: net %-40s %7.1f um" [$net getName] [routed_length [$net getWire]]]
    }

    set ::clock_tree_built 1
    read_sdc [dict get $timing_modes func]
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/clock.spef
    read_spef $out/clock.spef

    set arrivals {}
    foreach pin [get_pins -quiet clkbuf_leaf_*/A] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            give_up "no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list [get_full_name $pin] $value]
    }
    if {![llength $arrivals]} {
        give_up "no leaf buffers (clkbuf_leaf_*)"
    }
    set arrivals [lsort -real -index 1 $arrivals]
    foreach arrival $arrivals {
        puts [format "clock_guides_trial: leaf %-44s %7.1f ps" {*}$arrival]
    }
    lassign [lindex $arrivals 0] first_pin first
    lassign [lindex $arrivals end] last_pin last
    puts [format "clock_guides_trial: %s guides, %d leaf buffer inputs from %.1f to %.1f ps (spread %.1f ps), latest %s" \
              [expr {$straighten ? "pin tree" : "global route"}] [llength $arrivals] $first $last [expr {$last - $first}] $last_pin]

} message]} {
    give_up $message
}
