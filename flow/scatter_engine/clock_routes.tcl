# =============================================================================
# clock_routes.tcl
# Clock nets above the leaves, held to M6 and M7
# =============================================================================
# Sourced by the routing stage after the rules script, with the global routes
# loaded.

# The global router left some core_clk nets above the leaves on M2 to M5,
# and routed alone the detailed router followed those guides (on run 12, 92
# of 263 such nets). Before detailed routing, every guide box of such a net
# below M6 moves to M6 if its layer runs horizontally and to M7 if it runs
# vertically. Where the box holds a pin, the part of it that spans the pin
# stays on its layer and on every layer above up to M7, for the via stack. The
# routing stage then routes these nets first, in a pass of their own.
#
# The detailed router treats guides as a preference only. On run 17 it still
# joined stacked buffer inputs with M3 wires up to 1.6 um long and took M4
# and M5 detours of up to 8 um on 11 of 60 such nets. For the clock pass, M2
# to M5 are therefore closed by obstructions everywhere except a window of
# pin_window_um round each pin of these nets, and the obstructions are
# removed before the other nets are routed. Two pins whose windows touch can
# still be joined below M6, by a wire shorter than twice the window.
proc upper_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set upper 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set upper 0
            }
        }
        if {$upper && $loads > 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc hold_clock_guides {nets} {
    set tech [[ord::get_db] getTech]
    set horizontal [$tech findLayer M6]
    set vertical   [$tech findLayer M7]
    set top        [$vertical getRoutingLevel]
    set moved 0
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer x0 y0 x1 y1 congested
            if {[$layer getRoutingLevel] >= [$horizontal getRoutingLevel]} {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
                continue
            }

            # The run of the box goes up to the trunk layers
            set target [expr {[$layer getDirection] eq "HORIZONTAL" ? $horizontal : $vertical}]
            odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            incr moved

            # Each pin under the box keeps the part of the box that spans
            # the pin, on every layer from the box's up to M7
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$px0 > $x1 || $px1 < $x0 || $py0 > $y1 || $py1 < $y0} continue
                if {$x1 - $x0 >= $y1 - $y0} {
                    set kept [odb::new_Rect [expr {max($x0, $px0)}] $y0 [expr {min($x1, $px1)}] $y1]
                } else {
                    set kept [odb::new_Rect $x0 [expr {max($y0, $py0)}] $x1 [expr {min($y1, $py1)}]]
                }
                for {set level [$layer getRoutingLevel]} {$level <= $top} {incr level} {
                    set stacked [$tech findRoutingLayer $level]
                    odb::dbGuide_create $net $stacked $stacked $kept $congested
                }
            }
        }
    }
    puts "rules: [llength $nets] clock nets above the leaves, $moved guide boxes moved to M6 and M7"
}

set pin_window_um 0.4

proc close_lower_layers {nets {windows {}}} {
    global pin_window_um
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set grow  [expr {round($pin_window_um * [$block getDbUnitsPerMicron])}]

    # Windows round every pin of the nets, ports included, besides any given
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend pins [$bpin getBBox]
            }
        }
    }
    foreach box $pins {
        lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }

    # Horizontal bands between window edges, each closed outside its windows
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend edges [lindex $window 1] [lindex $window 3]
    }
    set edges [lsort -integer -unique $edges]
    set closed_boxes {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        if {$low < [$die yMin] || $high > [$die yMax]} continue
        set open {}
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$y0 < $high && $y1 > $low} {
                lappend open [list $x0 $x1]
            }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $open] {
            lassign $span from to
            if {$from > $x} {
                lappend closed_boxes [list $x $low $from $high]
            }
            set x [expr {max($x, $to)}]
        }
        if {$x < [$die xMax]} {
            lappend closed_boxes [list $x $low [$die xMax] $high]
        }
    }

    set obstructions {}
    foreach name {M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        foreach box $closed_boxes {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    puts "rules: [llength $windows] pin windows, [llength $obstructions] obstructions on M2 to M5 for the clock pass"
    return $obstructions
}

# Wires below M6, in two forms. The windows of the clock pass are shared by
# all these nets, so one net can still jog below M6 inside the window of
# another net's pin: on run 25, clknet_4_15_0_clock_trunk_net_1 took 0.15 um
# of M5 between two M6 tracks, 4.43 um from its own pins and 0.25 um from the
# long output pin of the leaf buffer that it drives. lower_wire_boxes gives
# boxes round a net's wire points and vias below M6, grown by margin_um, and
# stray_lower_points counts those points farther than reach_um from every pin
# of the net itself.
proc lower_wire_boxes {net margin_um} {
    set block  [ord::get_db_block]
    set level  [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set wire   [$net getWire]
    set boxes  {}
    if {$wire eq "NULL"} {
        return $boxes
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getRoutingLevel]
            if {$layer < $level} {
                set x0 $x
                set y0 $y
                if {[llength $previous] && [lindex $previous 2] == $layer} {
                    lassign $previous x0 y0
                }
                lappend boxes [list [expr {min($x, $x0) - $margin}] [expr {min($y, $y0) - $margin}] \
                    [expr {max($x, $x0) + $margin}] [expr {max($y, $y0) + $margin}]]
            }
            set previous [list $x $y $layer]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {[llength $previous] && [[$via getBottomLayer] getRoutingLevel] < $level} {
                lassign $previous x y
                lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
            }
            if {[llength $previous]} {
                lset previous 2 [[$decoder getLayer] getRoutingLevel]
            }
        }
    }
    return $boxes
}

proc stray_lower_points {net reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins [$bpin getBBox]
        }
    }

    set stray 0
    foreach box [lower_wire_boxes $net 0] {
        foreach {x y} $box {
            set near 0
            foreach pin $pins {
                set distance [expr {max(0, [$pin xMin] - $x, $x - [$pin xMax], [$pin yMin] - $y, $y - [$pin yMax])}]
                if {$distance <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                incr stray
            }
        }
    }
    return $stray
}
