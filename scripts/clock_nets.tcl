# =============================================================================
# clock_nets.tcl
# Routed length and wire delay of upper clock nets
# =============================================================================
# openroad -no_init -no_splash -threads 4 -exit scripts/clock_nets.tcl
# CLOCK_DB names a routed database (default: the final stage's) and
# CLOCK_SPEF its slow-corner SPEF. Arrivals are late rising ones at SS, and a
# net's wire delay runs from its driver's output to its latest load. Exit
# status 2 when it cannot run.

# A net whose route is longer than this many times the rectilinear spanning
# tree of its pins is marked as a detour
set detour_ratio 1.5

proc give_up {reason} {
    puts "clock_nets: cannot run: $reason"
    exit 2
}

if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    set database build/scatter_engine/final/scatter_engine.odb
    if {[info exists ::env(CLOCK_DB)]} {
        set database $::env(CLOCK_DB)
    }
    if {![info exists ::env(CLOCK_SPEF)]} {
        give_up "CLOCK_SPEF is not set"
    }
    set spef $::env(CLOCK_SPEF)
    foreach file [list $database $spef] {
        if {![file readable $file]} {
            give_up "cannot read $file"
        }
    }

    foreach {name value} {FLOW_BLOCK flow/scatter_engine FLOW_OUT build/checks/clock_nets FLOW_THREADS 4} {
        if {![info exists ::env($name)]} {
            set ::env($name) $value
        }
    }
    source flow/lib/common.tcl
    source flow/scatter_engine/clock_routes.tcl
    read_stage_db $database {SS}
    set ::clock_tree_built 1
    read_sdc [dict get $timing_modes func]
    set_propagated_clock [all_clocks]
    read_spef $spef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # =========================================================================
    # Wire and pin tree
    # =========================================================================
    proc routed_length {wire} {
        global dbu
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

    # Prim's tree on the pins' instance centres, rectilinear distances
    proc spanning_length {points} {
        set inside [list [lindex $points 0]]
        set outside [lrange $points 1 end]
        set total 0.0
        while {[llength $outside]} {
            set best -1
            set best_index 0
            foreach point $outside index [lsearch -all $outside *] {
                foreach member $inside {
                    set distance [expr {abs([lindex $point 0] - [lindex $member 0]) + abs([lindex $point 1] - [lindex $member 1])}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set best_index $index
                    }
                }
            }
            set total [expr {$total + $best}]
            lappend inside [lindex $outside $best_index]
            set outside [lreplace $outside $best_index $best_index]
        }
        return $total
    }

    proc centre {iterm} {
        global dbu
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    proc arrival {iterm} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} {
            give_up "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            give_up "no arrival at [get_full_name $pin]"
        }
        return $value
    }

    # =========================================================================
    # Nets
    # =========================================================================
    set nets [upper_clock_nets]
    if {![llength $nets]} {
        give_up "$database has no clock nets above the leaves"
    }
    puts [format "%-40s %5s %8s %8s %6s %8s %8s" net loads tree_um wire_um ratio out_ps wire_ps]
    set detours 0
    set worst_ratio 0.0
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            give_up "[$net getName] is not routed"
        }
        set points {}
        set driver ""
        set latest ""
        foreach iterm [$net getITerms] {
            lappend points [centre $iterm]
            if {[$iterm isOutputSignal]} {
                set driver [arrival $iterm]
            } else {
                set value [arrival $iterm]
                if {$latest eq "" || $value > $latest} {
                    set latest $value
                }
            }
        }
        # A port drives the trunk's first net, and its delay counts from the edge
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set driver 0.0
        }
        if {$driver eq "" || $latest eq ""} {
            give_up "[$net getName] has no driver or no load"
        }
        set tree   [spanning_length $points]
        set length [routed_length $wire]
        set ratio  [expr {$tree > 0 ? $length / $tree : 0.0}]
        set mark ""
        if {$ratio > $detour_ratio} {
            set mark "  detour"
            incr detours
        }
        set worst_ratio [expr {max($worst_ratio, $ratio)}]
        puts [format "%-40s %5d %8.1f %8.1f %6.2f %8.1f %8.1f%s" [$net getName] [expr {[llength $points] - 1}] $tree \
                  $length $ratio $driver [expr {$latest - $driver}] $mark]
    }
    puts [format "clock_nets: %d upper clock nets, %d routed over %.1f times their pin tree, largest ratio %.2f" \
              [llength $nets] $detours $detour_ratio $worst_ratio]

} message]} {
    give_up $message
}
