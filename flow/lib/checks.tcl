# =============================================================================
# checks.tcl
# Floorplan, supply and constraint checks that stop a stage
# =============================================================================

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Boxes as {xmin ymin xmax ymax} in database units
proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0}]
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# =============================================================================
# Macros
# =============================================================================
# Placed and fixed, inside the core, R0 or MY, on the manufacturing grid, no
# overlap, every M4 pin on an M4 track, and a clear channel on the pin edge.
proc check_macros {} {
    global macro_channel
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set core  [$block getCoreArea]
    set grid  [$tech getManufacturingGrid]
    set m4    [$tech findLayer M4]
    set tracks [$block findTrackGrid $m4]
    lassign [$tracks getGridPatternY 0] track_origin track_count track_step
    set channel [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
    set errors {}
    set macros [macro_insts]
    if {[llength $macros] == 0} {
        lappend errors "no macros in the design"
    }

    foreach inst $macros {
        set name [$inst getName]
        set box  [box_rect [$inst getBBox]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend errors "$name has orientation [$inst getOrient]"
        }
        lassign $box x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend errors "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            if {[overlap_area $box [box_rect [$other getBBox]]] > 0} {
                lappend errors "$name overlaps [$other getName]"
            }
        }

        # Pin edge: west for R0, east for MY. Both keep y, so a pin's track
        # position is the macro's y plus the pin's own.
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "M4"} continue
                    set center [expr {$y0 + ([$geometry yMin] + [$geometry yMax]) / 2}]
                    if {($center - $track_origin) % $track_step} {
                        incr off_track
                    }
                }
            }
        }
        if {$off_track} {
            lappend errors "$name has $off_track pins off the M4 tracks"
        }
        if {[$inst getOrient] eq "R0"} {
            set clear [list [expr {$x0 - $channel}] $y0 $x0 $y1]
        } else {
            set clear [list $x1 $y0 [expr {$x1 + $channel}] $y1]
        }
        if {[lindex $clear 0] < [$core xMin] || [lindex $clear 2] > [$core xMax]} {
            lappend errors "$name has less than $macro_channel um before the core edge on its pin side"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            if {[overlap_area $clear [box_rect [$other getBBox]]] > 0} {
                lappend errors "$name has [$other getName] within $macro_channel um of its pins"
            }
        }
    }
    if {[llength $errors]} {
        error "check_macros:\n  [join $errors "\n  "]"
    }
    puts "check_macros: [llength $macros] macros legal"
}

# =============================================================================
# Supplies
# =============================================================================
# Every supply pin of every instance is on a supply net of its kind. With
# grid set, each supply net must also reach its top-layer pins through the
# grid with no floating shape, which takes a minute on the whole block.
proc check_supplies {{grid ""}} {
    global power_net ground_net
    set block [ord::get_db_block]
    set errors {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
        if {[llength $errors] > 20} break
    }
    if {[llength $errors]} {
        error "check_supplies:\n  [join $errors "\n  "]"
    }
    if {$grid eq "grid"} {
        foreach net [list $power_net $ground_net] {
            if {[catch {check_power_grid -net $net} message]} {
                error "check_supplies: $net grid: $message"
            }
        }
    }
    puts "check_supplies: every supply pin connected"
}

# =============================================================================
# Reserved tracks
# =============================================================================
# No supply shape on M6 or M7 touches the obstruction of a reserved track, and
# no strap runs there: only the landing pads of via stacks.
proc check_reserved_tracks {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Reserved spans by layer and by micron of their cross coordinate
    set spans [dict create]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set name [[$box getTechLayer] getName]
        if {$name ni {M6 M7}} continue
        if {$name eq "M6"} {
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set low [$box xMin]
            set high [$box xMax]
        }
        for {set bucket [expr {$low / $units}]} {$bucket <= $high / $units} {incr bucket} {
            dict lappend spans $name,$bucket [list $low $high]
        }
        incr count
    }
    if {$count == 0} {
        error "check_reserved_tracks: no reserved-track obstructions found"
    }

    set pads 0
    set errors {}
    set limit [expr {round(2.5 * $units)}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
                set name [$layer getName]
                lassign [box_rect $sbox] x0 y0 x1 y1
                if {$name eq "M6"} {
                    set along [expr {$x1 - $x0}]
                    set low $y0
                    set high $y1
                } else {
                    set along [expr {$y1 - $y0}]
                    set low $x0
                    set high $x1
                }
                if {$along > $limit} {
                    lappend errors "[$net getName] has a strap on $name at [microns $x0] [microns $y0]"
                }
                for {set bucket [expr {$low / $units}]} {$bucket <= $high / $units} {incr bucket} {
                    if {![dict exists $spans $name,$bucket]} continue
                    foreach span [dict get $spans $name,$bucket] {
                        lassign $span from to
                        if {$low < $to && $high > $from} {
                            lappend errors "[$net getName] pad on $name at [microns $x0] [microns $y0] touches a reserved track"
                        }
                    }
                }
                incr pads
            }
        }
    }
    if {[llength $errors]} {
        error "check_reserved_tracks:\n  [join [lrange $errors 0 20] "\n  "]"
    }
    puts "check_reserved_tracks: $pads supply shapes on M6 and M7, none on a reserved track"
}

# =============================================================================
# Summary
# =============================================================================
proc report_floorplan_summary {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set cell_area  0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    say [format "%-28s %10.2f x %.2f um" "die"  [microns [$die dx]]  [microns [$die dy]]]
    say [format "%-28s %10.2f x %.2f um" "core" [microns [$core dx]] [microns [$core dy]]]
    say [format "%-28s %10.1f um2" "core area" $core_area]
    say [format "%-28s %10d" "standard cells" $cells]
    say [format "%-28s %10.1f um2" "standard cell area" $cell_area]
    say [format "%-28s %10.1f um2" "macro area" $macro_area]
    say [format "%-28s %10.1f %%" "utilization with macros" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    say ""
    say [format "%-52s %-20s %-4s %9s %9s" macro master orient x y]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        say [format "%-52s %-20s %-4s %9.3f %9.3f" [string map {\\ ""} [$inst getName]] \
            [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
}

# =============================================================================
# Constraints
# =============================================================================
# Reads a mode's SDC and stops on any warning while reading it (an object or
# pattern that matches nothing, an empty -from), then on any finding of
# check_setup: unconstrained endpoints, unclocked registers, missing input
# delays, clocks on one pin, loops and generated clocks.
proc read_checked_sdc {mode} {
    global timing_modes scan_enable_port
    set path [dict get $timing_modes $mode]

    # SDC reads add to the constraints in force, so the pins that an earlier
    # shift read held are freed first
    if {$mode ne "shift" && [info exists ::shift_scan_pins]} {
        unset_case_analysis $::shift_scan_pins
        unset ::shift_scan_pins
    }

    sta::redirect_string_begin
    set failed [catch {read_sdc $path} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "read_checked_sdc: $path: $message"
    }
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
    if {[llength $warnings]} {
        error "read_checked_sdc: $path:\n  [join $warnings "\n  "]"
    }

    # OpenSTA passes no clock edge through a clock gate whose test enable is
    # held at 1, which leaves every gated register untimed in shift mode. The
    # flow holds the scan flops' SE pins at 1 in place of the port, so that
    # the gates stay free and their registers are timed, as in sign-off.
    # The gates' own test enables are held in sign-off, so no path ends there.
    if {$mode eq "shift"} {
        set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] \
            -filter "lib_pin_name == SE"]
        set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] \
            -filter "lib_pin_name == SE"]
        unset_case_analysis [get_ports $scan_enable_port]
        set_case_analysis 1 $scan_pins
        set ::shift_scan_pins $scan_pins
        set_false_path -to $gate_pins
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -loops -generated_clocks
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        set lines [split $text "\n"]
        error "read_checked_sdc: check_setup on $path:\n  [join [lrange $lines 0 40] "\n  "]"
    }
    puts "read_checked_sdc: $path read, check_setup clean"
}
