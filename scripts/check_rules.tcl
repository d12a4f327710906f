# =============================================================================
# check_rules.tcl
# Routed block against the manufacturability rules
# =============================================================================
# openroad -no_init -no_splash -threads 4 -exit scripts/check_rules.tcl
# RULES_DB names the database (default: the final stage's) and FLOW_SETTINGS
# the block settings (default: flow/scatter_engine/setup.tcl).

# =============================================================================
# Rules
# =============================================================================
# A core_clk net is above the leaf level when every pin that it drives is the
# input of a buffer or inverter. A net that drives a register, latch, macro or
# clock-gate clock pin, or any other cell, is a leaf net. Nets behind a clock
# gate count alike. Above the leaf level only M6 and M7 may carry the net,
# except within pin_access_um of one of its pins, where the via stack and
# short jogs on M1 to M5 reach the pin.
set clock_port      core_clk
set upper_levels    {6 7}
set pin_access_um   1.0

# Reserved tracks are read from the rules script and from the track grids.
# A shape is on a reserved track when it overlaps the band of one wire width
# centred on the track, which is the router obstruction that the rules
# script lays there.
set rules_script    flow/scatter_engine/rules.tcl

# A pin-dense cell has six or more pins that are not supplies. Each side of
# a clock gate or pin-dense cell must have padding_sites free sites in its
# row. A site counts as free when it is empty, holds fill (CORE SPACER) or a
# tap (CORE WELLTAP), or lies beyond the end of the row, because none of
# these has a signal pin to crowd the padded cell's pin access.
set padding_sites   1
set dense_pins      6

set shown           6

# =============================================================================
# Reporting
# =============================================================================
set misses 0
set unread {}

proc report {passed item figure} {
    if {!$passed} {
        incr ::misses
    }
    puts [format "%-4s  %-36s %s" [expr {$passed ? "PASS" : "MISS"}] $item $figure]
}

proc note {item figure} {
    puts [format "%-4s  %-36s %s" NOTE $item $figure]
}

proc cannot_judge {item reason} {
    lappend ::unread $item
    puts [format "%-4s  %-36s %s" FAIL $item "not judged: $reason"]
}

proc give_up {reason} {
    puts [format "%-4s  %-36s %s" FAIL "check could not run" $reason]
    exit 2
}

proc detail {text} {
    puts "      $text"
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# A Tcl error anywhere below ends the check as one that could not run,
# never as a pass or a miss.
if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    if {[info exists ::env(FLOW_SETTINGS)]} {
        set settings_file $::env(FLOW_SETTINGS)
    } else {
        set settings_file flow/scatter_engine/setup.tcl
    }
    if {[info exists ::env(RULES_DB)]} {
        set database $::env(RULES_DB)
    } else {
        set database build/scatter_engine/final/scatter_engine.odb
    }
    foreach path [list $settings_file $database $rules_script] {
        if {![file readable $path]} {
            give_up "cannot read $path"
        }
    }
    note "database" $database

    interp create settings
    if {[catch {settings eval [list source $settings_file]} message]} {
        give_up "$settings_file: $message"
    }
    if {![settings eval {info exists platform_dir}]} {
        give_up "$settings_file sets no platform_dir"
    }
    set kit_tracks [file join [settings eval {set platform_dir}] openRoad make_tracks.tcl]

    # The rules script is read as text, because sourcing it would rebuild the
    # very grids and obstructions that are checked here.
    set channel [open $rules_script]
    set rules_text [read $channel]
    close $channel
    foreach name {reserved_layers reserved_offset reserved_every reserved_phase} {
        if {![regexp -line "^set $name\\s+(.+)$" $rules_text -> value]} {
            give_up "$rules_script sets no $name"
        }
        set rules($name) [string trim [string trim $value] "{}"]
    }

    if {[catch {read_db $database} message]} {
        give_up "$database: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        give_up "$database holds no block"
    }
    set tech [ord::get_db_tech]
    set dbu  [expr {double([$block getDbUnitsPerMicron])}]
    set die  [$block getDieArea]

    proc um {value} {
        return [expr {$value / $::dbu}]
    }

    proc level_name {level} {
        return [[$::tech findRoutingLayer $level] getName]
    }

    # =========================================================================
    # Wire decoding
    # =========================================================================
    # Each wire becomes a list of shapes:
    #   seg LEVEL x0 y0 x1 y1, rect LEVEL x0 y0 x1 y1,
    #   via BOTTOM TOP x0 y0 x1 y1 VIA X Y
    # The path iterator of the database skips patches (RECT), so the raw decoder
    # is walked here.
    set decoder [odb::dbWireDecoder]
    foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
        set opcode($op) [set ::odb::dbWireDecoder_$op]
    }

    proc via_boxes {via} {
        if {![info exists ::via_cache($via)]} {
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set ::via_cache($via) [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $boxes]
        }
        return $::via_cache($via)
    }

    proc decode_wire {wire} {
        global decoder opcode
        set shapes {}
        $decoder begin $wire
        set have_point 0
        while {1} {
            set op [$decoder next]
            if {$op == $opcode(END_DECODE)} break
            if {$op == $opcode(PATH) || $op == $opcode(JUNCTION) || $op == $opcode(SHORT) || $op == $opcode(VWIRE)} {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set have_point 0
            } elseif {$op == $opcode(RULE)} {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } elseif {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
                lassign [$decoder getPoint_ext] x y extension
                set layer [$decoder getLayer]
                set end [expr {$op == $opcode(POINT_EXT) ? $extension : $half}]
                if {$have_point && ($x != $px || $y != $py)} {
                    set level [$layer getRoutingLevel]
                    if {$x == $px} {
                        set low  [expr {min($y, $py)}]
                        set high [expr {max($y, $py)}]
                        set low_end  [expr {$y < $py ? $end : $pend}]
                        set high_end [expr {$y < $py ? $pend : $end}]
                        lappend shapes [list seg $level [expr {$x - $half}] [expr {$low - $low_end}] \
                            [expr {$x + $half}] [expr {$high + $high_end}]]
                    } else {
                        set low  [expr {min($x, $px)}]
                        set high [expr {max($x, $px)}]
                        set low_end  [expr {$x < $px ? $end : $pend}]
                        set high_end [expr {$x < $px ? $pend : $end}]
                        lappend shapes [list seg $level [expr {$low - $low_end}] [expr {$y - $half}] \
                            [expr {$high + $high_end}] [expr {$y + $half}]]
                    }
                }
                set px $x
                set py $y
                set pend $end
                set have_point 1
            } elseif {$op == $opcode(VIA) || $op == $opcode(TECH_VIA)} {
                set via [expr {$op == $opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign [via_boxes $via] bottom top boxes
                set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
                foreach box $boxes {
                    lassign $box level bx0 by0 bx1 by1
                    set x0 [expr {min($x0, $px + $bx0)}]
                    set y0 [expr {min($y0, $py + $by0)}]
                    set x1 [expr {max($x1, $px + $bx1)}]
                    set y1 [expr {max($y1, $py + $by1)}]
                }
                lappend shapes [list via $bottom $top [expr {int($x0)}] [expr {int($y0)}] \
                    [expr {int($x1)}] [expr {int($y1)}] $via $px $py]
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set pend $half
            } elseif {$op == $opcode(RECT)} {
                set index [$decoder getJunctionId]
                set level [[$decoder getLayer] getRoutingLevel]
                lassign [$decoder getPoint] x y
                lappend shapes [list rect $level \
                    [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
            }
        }
        return $shapes
    }

    # Boxes of one routing level from a decoded wire
    proc level_boxes {shapes level} {
        set boxes {}
        foreach shape $shapes {
            switch [lindex $shape 0] {
                seg - rect {
                    if {[lindex $shape 1] == $level} {
                        lappend boxes [list [lindex $shape 0] {*}[lrange $shape 2 5]]
                    }
                }
                via {
                    lassign $shape kind bottom top x0 y0 x1 y1 via x y
                    if {$level != $bottom && $level != $top} continue
                    foreach box [lindex [via_boxes $via] 2] {
                        lassign $box box_level bx0 by0 bx1 by1
                        if {$box_level == $level} {
                            lappend boxes [list via [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
                        }
                    }
                }
            }
        }
        return $boxes
    }

    # =========================================================================
    # Cell classes
    # =========================================================================
    proc signal_counts {master} {
        if {![info exists ::signal_cache($master)]} {
            set inputs 0
            set outputs 0
            set all 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                incr all
                switch [$mterm getIoType] {
                    INPUT  { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
            set ::signal_cache($master) [list $inputs $outputs $all]
        }
        return $::signal_cache($master)
    }

    proc is_clock_gate {master} { regexp {^ICG} [$master getName] }

    proc is_repeater {master} {
        if {[$master isBlock] || [is_clock_gate $master]} {
            return 0
        }
        lassign [signal_counts $master] inputs outputs
        return [expr {$inputs == 1 && $outputs == 1}]
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # =========================================================================
    # Clock network
    # =========================================================================
    set clock_bterm [$block findBTerm $clock_port]
    if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
        give_up "$database has no $clock_port port net"
    }
    set pending [list [$clock_bterm getNet]]
    set clock_nets {}
    set upper_nets {}
    set repeaters 0
    set gates 0
    array set sinks {register 0 gate 0 macro 0 other 0}
    set other_loads {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        lappend clock_nets $net
        set loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $master]} {
                incr repeaters
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
                continue
            }
            set leaf 1
            if {[is_clock_gate $master] && $pin eq "CLK"} {
                incr gates
                incr sinks(gate)
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[$master isBlock]} {
                incr sinks(macro)
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr sinks(register)
            } else {
                incr sinks(other)
                lappend other_loads "[plain_name [$inst getName]]/$pin"
            }
        }
        if {$loads && !$leaf} {
            lappend upper_nets $net
        }
    }
    note "core_clk network" [format "%d nets, %d above the leaf level, %d buffers or inverters, %d clock gates" \
        [llength $clock_nets] [llength $upper_nets] $repeaters $gates]
    note "core_clk loads" [format "%d register or latch clock pins, %d macro pins, %d clock-gate clock pins, %d other pins" \
        $sinks(register) $sinks(macro) $sinks(gate) $sinks(other)]
    foreach load [lrange $other_loads 0 [expr {$shown - 1}]] {
        detail "other load $load"
    }

    # =========================================================================
    # Routing present
    # =========================================================================
    set routed 0
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    note "detailed routing" "$routed of $signal_nets signal and clock nets have wires"
    set has_routing [expr {$routed > 0}]

    # =========================================================================
    # Rule 1: clock layers above the leaf level
    # =========================================================================
    proc pin_boxes {net} {
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $boxes
    }

    # How far a shape reaches beyond the nearest pin, in database units
    proc reach_beyond_pins {x0 y0 x1 y1 pins} {
        set best 1e12
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            set reach [expr {max(0, $px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1)}]
            set best [expr {min($best, $reach)}]
        }
        return $best
    }

    set upper_length 0.0
    set access_shapes 0
    set access_length 0.0
    set bad_nets {}
    set unrouted {}
    set allowed [expr {round($pin_access_um * $dbu)}]
    set low_level  [lindex [lsort -integer $upper_levels] 0]
    set high_level [lindex [lsort -integer $upper_levels] end]
    if {$has_routing} {
        foreach net $upper_nets {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                lappend unrouted [plain_name [$net getName]]
                continue
            }
            set pins [pin_boxes $net]
            set outside 0
            set outside_length 0.0
            set worst 0
            set layers {}
            foreach shape [decode_wire $wire] {
                set kind [lindex $shape 0]
                if {$kind eq "via"} {
                    lassign $shape kind bottom top x0 y0 x1 y1
                } else {
                    lassign $shape kind bottom x0 y0 x1 y1
                    set top $bottom
                }
                set length [expr {$kind eq "via" ? 0.0 : [um [expr {max($x1 - $x0, $y1 - $y0)}]]}]
                if {$bottom >= $low_level && $top <= $high_level} {
                    set upper_length [expr {$upper_length + $length}]
                    continue
                }
                set reach [reach_beyond_pins $x0 $y0 $x1 $y1 $pins]
                if {$top <= $low_level && $reach <= $allowed} {
                    incr access_shapes
                    set access_length [expr {$access_length + $length}]
                    continue
                }
                incr outside
                set outside_length [expr {$outside_length + $length}]
                set worst [expr {max($worst, $reach)}]
                set name [expr {$kind eq "via" ? "[level_name $bottom]-[level_name $top]" : [level_name $bottom]}]
                dict incr layers $name
            }
            if {$outside} {
                lappend bad_nets [list [plain_name [$net getName]] $outside $outside_length [um $worst] [dict keys $layers]]
            }
        }
        set figure [format "%d nets, %.1f um on M6 and M7, %d pin-access shapes (%.1f um) within %.1f um of a pin" \
            [llength $upper_nets] $upper_length $access_shapes $access_length $pin_access_um]
        if {[llength $unrouted] || [llength $bad_nets]} {
            append figure [format "; %d unrouted, %d with shapes elsewhere" [llength $unrouted] [llength $bad_nets]]
        }
        report [expr {[llength $upper_nets] > 0 && ![llength $unrouted] && ![llength $bad_nets]}] \
            "clock layers above the leaf level" $figure
        if {![llength $upper_nets]} {
            detail "no core_clk net lies above the leaf level, so the database has no clock tree"
        }
        foreach name [lrange $unrouted 0 [expr {$shown - 1}]] {
            detail "$name has no wire"
        }
        foreach entry [lrange [lsort -real -decreasing -index 2 $bad_nets] 0 [expr {$shown - 1}]] {
            lassign $entry name count length reach layers
            detail [format "%s: %d shapes (%.2f um) on %s, up to %.2f um from a pin" $name $count $length [join $layers ", "] $reach]
        }
    } else {
        cannot_judge "clock layers above the leaf level" "the database has no detailed routing"
    }

    # =========================================================================
    # Rule 2: reserved tracks
    # =========================================================================
    if {[catch {open $kit_tracks} channel]} {
        give_up "cannot read $kit_tracks"
    }
    set kit_text [read $channel]
    close $channel

    # Shapes on M6 and M7 of every net, supply and fill, gathered in one pass
    set reserved_levels {}
    foreach name $rules(reserved_layers) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            give_up "$rules_script reserves tracks on $name, which the technology lacks"
        }
        lappend reserved_levels [$layer getRoutingLevel]
    }
    foreach level $reserved_levels {
        set shapes_on($level) {}
    }
    if {$has_routing} {
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set shapes [decode_wire $wire]
            foreach level $reserved_levels {
                foreach box [level_boxes $shapes $level] {
                    lappend shapes_on($level) [list [lindex $box 0] [plain_name [$net getName]] {*}[lrange $box 1 4]]
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [lindex [via_boxes $via] 2] {
                        lassign $box level bx0 by0 bx1 by1
                        if {$level in $reserved_levels} {
                            lappend shapes_on($level) [list "supply via" [$net getName] \
                                [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
                        }
                    }
                    continue
                }
                set level [[$sbox getTechLayer] getRoutingLevel]
                if {$level in $reserved_levels} {
                    lappend shapes_on($level) [list "supply wire" [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        set level [[$fill getTechLayer] getRoutingLevel]
        if {$level in $reserved_levels} {
            set rect [$fill getRect]
            lappend shapes_on($level) [list fill - {*}[lrange [split [string map {"(" "" ")" "" "," " "} $rect]] 0 3]]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level in $reserved_levels} {
                    lappend shapes_on($level) [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Cells and macros whose own layout reaches M6 or M7 would need a shape-level
    # check of their own. None of the kit's masters in use has any.
    set tall_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set levels {}
            foreach obstruction [$master getObstructions] {
                set layer [$obstruction getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend levels [$layer getRoutingLevel]
                }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                            lappend levels [$layer getRoutingLevel]
                        }
                    }
                }
            }
            foreach level $levels {
                if {$level in $reserved_levels} {
                    lappend tall_masters [$master getName]
                    break
                }
            }
        }
    }
    set used_tall {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $tall_masters} {
            lappend used_tall [$inst getName]
        }
    }

    foreach name $rules(reserved_layers) level $reserved_levels {
        set layer    [$tech findLayer $name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set axis     [expr {$vertical ? "x" : "y"}]
        set pitch    [$layer getPitch]
        set half     [expr {[$layer getWidth] / 2}]
        set low      [expr {$vertical ? [$die xMin] : [$die yMin]}]
        set high     [expr {$vertical ? [$die xMax] : [$die yMax]}]
        if {![regexp -line "^make_tracks $name .*-${axis}_offset (\\S+) -${axis}_pitch (\\S+)" $kit_text -> kit_offset kit_pitch]} {
            give_up "$kit_tracks has no $name tracks"
        }
        set kit_offset [expr {round($kit_offset * $dbu)}]
        set every      $rules(reserved_every)
        set phase      $rules(reserved_phase)
        set offset     [expr {round($rules(reserved_offset) * $dbu)}]
        set base       [expr {$low + $kit_offset}]
        set last       [expr {($high - $base) / $pitch}]

        # Grid in the database against the kit's full grid
        set grid [$block findTrackGrid $layer]
        set present {}
        set off_grid 0
        if {$grid ne "NULL"} {
            foreach coordinate [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
                if {($coordinate - $base) % $pitch} {
                    incr off_grid
                } else {
                    dict set present [expr {($coordinate - $base) / $pitch}] 1
                }
            }
        }
        set wrong_kept 0
        set wrong_left 0
        set reserved_count 0
        for {set index 0} {$index <= $last} {incr index} {
            set reserved [expr {$index % $every == $phase}]
            incr reserved_count $reserved
            if {$reserved && [dict exists $present $index]} {
                incr wrong_kept
            } elseif {!$reserved && ![dict exists $present $index]} {
                incr wrong_left
            }
        }
        report [expr {$grid ne "NULL" && $offset == $kit_offset && round($kit_pitch * $dbu) == $pitch && !$wrong_kept && !$wrong_left && !$off_grid}] \
            "reserved track grid $name" \
            [format "%d of %d %s tracks reserved (index %d mod %d from %.3f um); grid keeps %d reserved, leaves out %d others, %d off the kit's grid" \
            $reserved_count [expr {$last + 1}] [string toupper $axis] $phase $every [um $offset] $wrong_kept $wrong_left $off_grid]

        # Shapes on the reserved tracks
        set kinds {}
        set hits {}
        foreach shape $shapes_on($level) {
            lassign $shape kind owner x0 y0 x1 y1
            dict incr kinds $kind
            set from [expr {$vertical ? $x0 : $y0}]
            set to   [expr {$vertical ? $x1 : $y1}]
            set first [expr {($from - $half - $base) / $pitch + 1}]
            set final [expr {-((-($to + $half - $base)) / $pitch) - 1}]
            set index [expr {$first + (($phase - $first) % $every)}]
            if {$index <= $final && $index >= 0 && $index <= $last} {
                set along [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
                lappend hits [list $kind $owner [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$base + $index * $pitch}]] [um $along]]
            }
        }
        set counted [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
        if {!$has_routing && [llength $hits]} {
            report 0 "no shape on reserved $name tracks" \
                "[llength $hits] of [llength $shapes_on($level)] shapes ($counted), signal routing not read"
        } elseif {!$has_routing} {
            cannot_judge "no shape on reserved $name tracks" "the database has no detailed routing (0 of $counted on a reserved track)"
        } else {
            report [expr {![llength $hits]}] "no shape on reserved $name tracks" \
                "[llength $hits] of [llength $shapes_on($level)] shapes ([expr {$counted eq "" ? "none" : $counted}])"
        }
        foreach hit [lrange [lsort -real -decreasing -index 7 $hits] 0 [expr {$shown - 1}]] {
            lassign $hit kind owner x0 y0 x1 y1 track along
            detail [format "%s of %s at (%.3f %.3f) (%.3f %.3f) on the track at %s = %.3f um" \
                $kind $owner $x0 $y0 $x1 $y1 $axis $track]
        }
    }
    if {[llength $used_tall]} {
        cannot_judge "cell shapes on M6 and M7" "[llength $used_tall] instances of [join $tall_masters ", "] carry M6 or M7 shapes"
    }

    # =========================================================================
    # Rule 3: padding
    # =========================================================================
    set rows [$block getRows]
    if {![llength $rows]} {
        give_up "$database has no rows"
    }
    set site [[[lindex $rows 0] getSite] getWidth]
    set gap  [expr {$padding_sites * $site}]

    # Row spans and cells by row bottom
    foreach row $rows {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set macros {}
    set widest 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
        set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
    }

    proc in_row {y x0 x1} {
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        foreach span [dict get $::row_spans $y] {
            lassign $span low high
            if {$x0 >= $low && $x1 <= $high} {
                return 1
            }
        }
        return 0
    }

    proc padded_reason {master} {
        if {[$master isBlock] || ![$master isCore]} {
            return ""
        }
        if {[is_clock_gate $master]} {
            return gate
        }
        if {[lindex [signal_counts $master] 2] >= $::dense_pins} {
            return dense
        }
        return ""
    }

    array set sides {free 0 fill 0 tap 0 end 0 blocked 0}
    array set padded {gate 0 dense 0}
    set dense_masters {}
    set blocked {}
    set unplaced 0
    dict for {y cells} $row_cells {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x0 x1 inst
            set master [$inst getMaster]
            set reason [padded_reason $master]
            if {$reason eq ""} continue
            if {![$inst isPlaced]} {
                incr unplaced
                continue
            }
            incr padded($reason)
            if {$reason eq "dense"} {
                dict set dense_masters [$master getName] 1
            }
            set y1 [[$inst getBBox] yMax]
            foreach side {left right} {
                if {$side eq "left"} {
                    set from [expr {$x0 - $gap}]
                    set to   $x0
                } else {
                    set from $x1
                    set to   [expr {$x1 + $gap}]
                }
                # Cells that overlap the padding, found among the sorted neighbours
                set neighbours {}
                for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
                    lassign [lindex $cells $j] nx0 nx1 other
                    if {$nx0 + $widest <= $from} break
                    if {$nx1 > $from && $nx0 < $to} {
                        lappend neighbours $other
                    }
                }
                for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                    lassign [lindex $cells $j] nx0 nx1 other
                    if {$nx0 >= $to} break
                    if {$nx1 > $from && $nx0 < $to} {
                        lappend neighbours $other
                    }
                }
                foreach macro $macros {
                    lassign $macro other mx0 my0 mx1 my1
                    if {$mx0 < $to && $mx1 > $from && $my0 < $y1 && $my1 > $y} {
                        lappend neighbours $other
                    }
                }
                set kinds {}
                set culprits {}
                foreach other $neighbours {
                    set type [[$other getMaster] getType]
                    if {$type eq "CORE_SPACER"} {
                        dict incr kinds fill
                    } elseif {$type eq "CORE_WELLTAP"} {
                        dict incr kinds tap
                    } else {
                        lappend culprits $other
                    }
                }
                if {[llength $culprits]} {
                    incr sides(blocked)
                    set first [lindex $culprits 0]
                    lappend blocked [list [plain_name [$inst getName]] [$master getName] $side \
                        [plain_name [$first getName]] [[$first getMaster] getName] [um $x0] [um $y]]
                } elseif {[dict exists $kinds fill]} {
                    incr sides(fill)
                } elseif {[dict exists $kinds tap]} {
                    incr sides(tap)
                } elseif {![in_row $y $from $to]} {
                    incr sides(end)
                } else {
                    incr sides(free)
                }
            }
        }
    }
    set total [expr {$padded(gate) + $padded(dense)}]
    note "padded cells" [format "%d clock gates, %d cells of %d masters with %d or more signal pins" \
        $padded(gate) $padded(dense) [dict size $dense_masters] $dense_pins]
    report [expr {$total > 0 && !$sides(blocked) && !$unplaced}] "padding of gates and pin-dense cells" \
        [format "%d of %d sides clear (%d empty, %d fill, %d tap, %d row end), %d blocked, %d cells unplaced; %d site of %.3f um" \
        [expr {2 * $total - $sides(blocked)}] [expr {2 * $total}] $sides(free) $sides(fill) $sides(tap) $sides(end) \
        $sides(blocked) $unplaced $padding_sites [um $site]]
    foreach entry [lrange $blocked 0 [expr {$shown - 1}]] {
        lassign $entry name master side other other_master x y
        detail [format "%s (%s) at (%.3f %.3f): %s side taken by %s (%s)" $name $master $x $y $side $other $other_master]
    }

} message]} {
    give_up "[lindex [split $::errorInfo \n] 0]"
}

# =============================================================================
# Verdict
# =============================================================================
if {[llength $unread]} {
    puts "RULES CHECK COULD NOT RUN: [llength $unread] rules not judged, $misses misses"
    exit 2
}
if {$misses} {
    puts "RULES CHECK FAILED: $misses misses"
    exit 1
}
puts "RULES CHECK PASSED"
exit 0
