# =============================================================================
# check_clock.tcl
# Clock skew and insertion delay at the slow corner
# =============================================================================
# openroad -no_init -no_splash -threads 4 -exit scripts/check_clock.tcl
# CLOCK_DB names a database after the clock tree (default: the final stage's)
# and CLOCK_SPEF a slow-corner SPEF to use in place of the placement estimate.

# =============================================================================
# Limits
# =============================================================================
# Sinks are the clock pins of every register and latch and of every macro
# that the clock reaches. Clock gates are tree nodes, not sinks. Arrivals are
# the late arrivals of the rising edge, as timed by the functional constraints
# with their 5% derate, so insertion delay is the latest sink and skew the
# spread between the earliest and the latest. The early arrivals are shown
# too, but the skew limit is held against the late spread alone, because
# the early derate is an analysis margin and not a property of the tree.
set limits {
    core_clk {skew 80.0 insertion 350.0}
    host_clk {}
}
set shown 3

# The earliest sinks of each clock with a limit are listed with their net and
# the number of cells (buffers and clock gates) between the port and the sink
set listed 50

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

proc detail {text} {
    puts "      $text"
}

# A Tcl error anywhere below ends the check as one that could not run,
# never as a pass or a miss.
if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    if {[info exists ::env(CLOCK_DB)]} {
        set database $::env(CLOCK_DB)
    } else {
        set database build/scatter_engine/final/scatter_engine.odb
    }
    if {![file readable $database]} {
        give_up "cannot read $database (set CLOCK_DB to a database after the clock tree)"
    }
    set spef ""
    if {[info exists ::env(CLOCK_SPEF)]} {
        set spef $::env(CLOCK_SPEF)
        if {![file readable $spef]} {
            give_up "cannot read $spef"
        }
    }
    note "database" $database

    # Views and settings as the flow loads them
    foreach {name value} {FLOW_BLOCK flow/scatter_engine FLOW_OUT build/checks/clock FLOW_THREADS 4} {
        if {![info exists ::env($name)]} {
            set ::env($name) $value
        }
    }
    if {[catch {source flow/lib/common.tcl} message]} {
        give_up "flow/lib/common.tcl: $message"
    }
    if {[catch {read_stage_db $database {SS}} message]} {
        give_up "$database: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        give_up "$database holds no block"
    }

    # =========================================================================
    # Clock tree present
    # =========================================================================
    # A tree has at least one buffer or inverter between the clock port and the
    # sinks. Without one the propagated arrivals would time a single net.
    proc repeaters_below {port} {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return -1
        }
        set count 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            set inputs 0
            set outputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                switch [$mterm getIoType] {
                    INPUT  { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
            if {$inputs == 1 && $outputs == 1} {
                incr count
            }
        }
        return $count
    }

    dict for {clock_name limit} $limits {
        set below [repeaters_below $clock_name]
        if {$below < 0} {
            give_up "$database has no $clock_name port net"
        }
        if {$below == 0} {
            set pins [llength [[[$block findBTerm $clock_name] getNet] getITerms]]
            give_up "$database has no clock tree: the $clock_name port drives $pins pins and no buffer"
        }
    }

    # =========================================================================
    # Constraints and parasitics
    # =========================================================================
    set ::clock_tree_built 1
    if {[catch {read_sdc [dict get $timing_modes func]} message]} {
        give_up "[dict get $timing_modes func]: $message"
    }
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        if {[catch {read_spef $spef} message]} {
            give_up "$spef: $message"
        }

        # Drivers without a load (dummy clock loads, unread macro outputs and
        # inputs) have no parasitics to annotate and are left out.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            give_up "$spef: no annotation summary from report_parasitic_annotation"
        }
        set loaded {}
        set loadless 0
        foreach line [split $annotation "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                set loads 0
                if {[llength $net] && $net ne "NULL"} {
                    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [[[ord::get_db_block] findBTerm $name] getNet]
                set loads 0
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm getIoType] eq "INPUT"} {
                            incr loads
                        }
                    }
                }
            } else {
                give_up "$spef: cannot find the unannotated driver $name"
            }
            if {$loads} {
                lappend loaded $name
            } else {
                incr loadless
            }
        }
        if {[llength $loaded] || $partial} {
            give_up "$spef leaves [llength $loaded] loaded drivers unannotated and $partial partly annotated, first [lindex $loaded 0]"
        }
        note "parasitics" "$spef ($missing drivers unannotated, $loadless of them without a load)"
        if {$missing != $loadless} {
            give_up "$spef: $missing unannotated drivers listed as [expr {$loadless + [llength $loaded]}]"
        }
    } else {
        set_parasitics_model
        estimate_parasitics -placement
        note "parasitics" "placement estimate with the platform's layer and wire RC"
    }

    # =========================================================================
    # Arrivals
    # =========================================================================
    proc clock_names {pin} {
        return [lmap clock [get_property $pin clocks] { get_property $clock name }]
    }

    set macro_cells [get_cells -quiet -filter "is_memory"]
    dict for {clock_name limit} $limits {
        set clock [get_clocks -quiet $clock_name]
        if {![llength $clock]} {
            give_up "[dict get $timing_modes func] defines no clock $clock_name"
        }
        # A macro clock pin without a timing check (the register file's wclk)
        # is not among the registers, so every macro input that the clock
        # reaches is added.
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]]} continue
            dict set sinks [get_full_name $pin] [list [expr {[get_property $cell is_memory] ? "macro" : "register"}] $pin]
        }
        foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
            if {$clock_name in [clock_names $pin]} {
                dict set sinks [get_full_name $pin] [list macro $pin]
            }
        }
        set sinks [dict values $sinks]
        if {![llength $sinks]} {
            give_up "$clock_name reaches no register or macro"
        }

        set arrivals {}
        set early {}
        set unclocked {}
        set kinds {}
        foreach sink $sinks {
            lassign $sink kind pin
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            lappend arrivals [list $arrival [get_full_name $pin] $kind $pin]
            lappend early [get_property $pin arrival_min_rise]
            dict incr kinds $kind
        }
        if {[llength $unclocked]} {
            give_up "$clock_name: [llength $unclocked] sinks without an arrival, first [lindex $unclocked 0]"
        }

        set arrivals [lsort -real -index 0 $arrivals]
        set earliest [lindex $arrivals 0 0]
        set latest   [lindex $arrivals end 0]
        set sum 0.0
        foreach entry $arrivals {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        set skew [expr {$latest - $earliest}]
        set sinks_text [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
        note "$clock_name sinks" [format "%s; arrivals %.1f to %.1f ps, mean %.1f ps" \
            $sinks_text $earliest $latest [expr {$sum / [llength $arrivals]}]]
        note "$clock_name early arrivals" [format "from %.1f ps, %.1f ps before the latest late arrival" \
            [tcl::mathfunc::min {*}$early] [expr {$latest - [tcl::mathfunc::min {*}$early]}]]
        foreach kind [dict keys $kinds] {
            set of_kind [lsearch -all -inline -index 2 $arrivals $kind]
            detail [format "%-8s %5d sinks, %.1f to %.1f ps" $kind [llength $of_kind] [lindex $of_kind 0 0] [lindex $of_kind end 0]]
        }

        if {[dict exists $limit skew]} {
            report [expr {$skew <= [dict get $limit skew]}] "$clock_name skew" \
                [format "%.1f ps (at most %.0f)" $skew [dict get $limit skew]]
            report [expr {$latest <= [dict get $limit insertion]}] "$clock_name insertion delay" \
                [format "%.1f ps (at most %.0f)" $latest [dict get $limit insertion]]
        } else {
            note "$clock_name skew" [format "%.1f ps (no limit)" $skew]
            note "$clock_name insertion delay" [format "%.1f ps (no limit)" $latest]
        }
        foreach entry [lrange $arrivals 0 [expr {$shown - 1}]] {
            detail [format "earliest %7.1f ps  %s" {*}[lrange $entry 0 1]]
        }
        foreach entry [lreverse [lrange $arrivals end-[expr {$shown - 1}] end]] {
            detail [format "latest   %7.1f ps  %s" {*}[lrange $entry 0 1]]
        }
        if {[dict exists $limit skew]} {
            detail [format "earliest %d sinks: arrival (ps), cells from the port, net" $listed]
            foreach entry [lrange $arrivals 0 [expr {$listed - 1}]] {
                lassign $entry arrival name kind pin
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    give_up "$clock_name: cannot find the net of sink $name"
                }
                set net [$iterm getNet]
                set depth 0
                set cell_net $net
                while {[llength [$cell_net getBTerms]] == 0} {
                    set driver [$cell_net getFirstOutput]
                    if {$driver eq "NULL" || [incr depth] > 64} {
                        give_up "$clock_name: cannot trace sink $name to its port"
                    }
                    set cell [$driver getInst]
                    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
                    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                        give_up "$clock_name: [$cell getName] on the path to $name has no clock input"
                    }
                    set cell_net [$input getNet]
                }
                detail [format "  %7.1f %3d  %s" $arrival $depth [$net getName]]
            }
        }
    }

} message]} {
    give_up "[lindex [split $::errorInfo \n] 0]"
}

# =============================================================================
# Verdict
# =============================================================================
if {$misses} {
    puts "CLOCK CHECK FAILED: $misses misses"
    exit 1
}
puts "CLOCK CHECK PASSED"
exit 0
