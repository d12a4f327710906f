# =============================================================================
# check_cells.tcl
# SLVT share and utilization against the specification
# =============================================================================
# openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
# CELLS_DB names the database (default: the final stage's) and
# CELLS_FLOORPLAN_DB the floorplan stage's (default: build/scatter_engine/floorplan).

# =============================================================================
# Targets
# =============================================================================
# SLVT counts standard cells, ties included, and leaves out taps (CORE
# WELLTAP) and fill (CORE SPACER, which holds the filler and decap cells).
# Utilization counts those cells, taps and macros over the core, as
# sign-off does, and is reported at the floorplan stage and on the database.
# The specification's starting utilization is the synthesized netlist's cells
# and the macros over the core, which check_floorplan.tcl holds to 52%. The
# floorplan stage's figure is higher by the scan ties, taps and scan flops
# that it adds, so it is not held to that target here.
set slvt_ceiling_pct        25.0
set stage_root              build/scatter_engine

# =============================================================================
# Reporting
# =============================================================================
set misses 0

proc report {passed item figure} {
    if {!$passed} {
        incr ::misses
    }
    puts [format "%-4s  %-36s %s" [expr {$passed ? "PASS" : "MISS"}] $item $figure]
}

proc note {item figure} {
    puts [format "%-4s  %-36s %s" NOTE $item $figure]
}

proc give_up {reason} {
    puts [format "%-4s  %-36s %s" FAIL "check could not run" $reason]
    exit 2
}

# A Tcl error anywhere below ends the check as one that could not run,
# never as a pass or a miss.
if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    proc database_path {variable default} {
        if {[info exists ::env($variable)]} {
            set path $::env($variable)
        } else {
            set path $default
        }
        if {![file readable $path]} {
            give_up "cannot read $path (set $variable to another database)"
        }
        return $path
    }

    set database  [database_path CELLS_DB $stage_root/final/scatter_engine.odb]
    set floorplan [database_path CELLS_FLOORPLAN_DB $stage_root/floorplan/scatter_engine.odb]
    note "database" $database
    note "floorplan database" $floorplan

    proc load_block {path} {
        set db [odb::dbDatabase_create]
        if {[catch {odb::read_db $db $path} message]} {
            give_up "$path: $message"
        }
        set chip [$db getChip]
        if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
            give_up "$path holds no block"
        }
        return [$chip getBlock]
    }

    # =========================================================================
    # Census
    # =========================================================================
    # Counts and areas in um2 by class, and standard cells by flavour
    proc census {block} {
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set counts [dict create cell 0 tap 0 fill 0 macro 0 L 0 R 0 SL 0]
        set areas  [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0 L 0.0 R 0.0 SL 0.0]
        set unknown {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            set type [$master getType]
            if {[$master isBlock]} {
                set class macro
            } elseif {$type eq "CORE_WELLTAP"} {
                set class tap
            } elseif {$type eq "CORE_SPACER"} {
                set class fill
            } elseif {[string match CORE* $type]} {
                set class cell
            } else {
                lappend unknown "[$inst getName] ($type)"
                continue
            }
            dict incr counts $class
            dict set areas $class [expr {[dict get $areas $class] + $area}]
            if {$class ne "cell"} continue
            if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
                lappend unknown "[$inst getName] ([$master getName])"
                continue
            }
            dict incr counts $flavour
            dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
        }
        if {[llength $unknown]} {
            give_up "[llength $unknown] instances of no known class or flavour, first [lindex $unknown 0]"
        }
        set core [$block getCoreArea]
        dict set areas core [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
        return [list $counts $areas]
    }

    proc used_text {counts areas} {
        return [format "%.0f um2 of %d cells, %.0f of %d taps, %.0f of %d macros over %.0f um2" \
            [dict get $areas cell] [dict get $counts cell] [dict get $areas tap] [dict get $counts tap] \
            [dict get $areas macro] [dict get $counts macro] [dict get $areas core]]
    }

    proc utilization {areas} {
        set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
        return [expr {100.0 * $used / [dict get $areas core]}]
    }

    lassign [census [load_block $floorplan]] floorplan_counts floorplan_areas
    lassign [census [load_block $database]] counts areas

    # =========================================================================
    # SLVT share
    # =========================================================================
    set cells [dict get $counts cell]
    if {$cells == 0} {
        give_up "$database has no standard cells"
    }
    puts ""
    puts [format "      %-8s %8s %7s %11s %7s" flavour cells share "area um2" share]
    foreach flavour {L R SL} {
        puts [format "      %-8s %8d %6.1f%% %11.1f %6.1f%%" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
            [expr {100.0 * [dict get $areas $flavour] / [dict get $areas cell]}]]
    }
    puts [format "      %-8s %8d %7s %11.1f" counted $cells "" [dict get $areas cell]]
    puts [format "      %-8s %8d %7s %11.1f" taps [dict get $counts tap] "" [dict get $areas tap]]
    puts [format "      %-8s %8d %7s %11.1f" fill [dict get $counts fill] "" [dict get $areas fill]]
    puts ""

    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    report [expr {$share <= $slvt_ceiling_pct}] "SLVT share of standard cells" \
        [format "%.2f%% (%d of %d, at most %.0f%%)" $share [dict get $counts SL] $cells $slvt_ceiling_pct]

    # =========================================================================
    # Utilization
    # =========================================================================
    set start [utilization $floorplan_areas]
    note "utilization at the floorplan" \
        [format "%.1f%% (%s)" $start [used_text $floorplan_counts $floorplan_areas]]

    set now [utilization $areas]
    note "utilization of the database" \
        [format "%.1f%% (%s; %+.1f points from the floorplan)" $now [used_text $counts $areas] [expr {$now - $start}]]
    if {abs([dict get $areas core] - [dict get $floorplan_areas core]) > 1e-3} {
        report 0 "same core as the floorplan" [format "%.1f um2 against %.1f um2" \
            [dict get $areas core] [dict get $floorplan_areas core]]
    }

} message]} {
    give_up "[lindex [split $::errorInfo \n] 0]"
}

# =============================================================================
# Verdict
# =============================================================================
if {$misses} {
    puts "CELLS CHECK FAILED: $misses misses"
    exit 1
}
puts "CELLS CHECK PASSED"
exit 0
