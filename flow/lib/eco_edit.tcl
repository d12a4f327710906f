# =============================================================================
# eco_edit.tcl
# Placement and routing of a functional ECO's cells
# =============================================================================

# =============================================================================
# Change file
# =============================================================================
# The change file is JSON with the lists nets, cells, reconnect and remove.
# jq checks its shape and turns it into one tab-separated record a line, so
# that net names with brackets and backslashes are never read as Tcl lists.
set change_filter {
    def name: if type == "string" and length > 0 then . else error("expected a name, found \(tojson)") end;
    def list: if type == "array" then .[] else error("expected a list, found \(tojson)") end;
    if type != "object" or (keys - ["cells", "nets", "reconnect", "remove"] | length) > 0
        or (["cells", "nets", "reconnect", "remove"] - keys | length) > 0
    then error("expected exactly the keys cells, nets, reconnect and remove") else . end
    | (.nets | list | ["net", name]),
      (.cells | list | . as $cell
        | ["cell", ($cell.name | name), ($cell.master | name)],
          ($cell.connections | if type == "object" then to_entries[] else error("connections of \($cell.name) are not an object") end
            | ["pin", ($cell.name | name), (.key | name), (.value | name)])),
      (.reconnect | list | ["reconnect", (.instance | name), (.pin | name), (.from | name), (.to | name)]),
      (.remove | list | ["remove", name])
    | join("\t")
}

proc read_change {path} {
    global change_filter
    set records {}
    foreach line [split [exec jq -r $change_filter $path] "\n"] {
        if {$line ne ""} {
            lappend records [split $line "\t"]
        }
    }
    return $records
}

# Names are the database's. A name written without the database's escapes
# before brackets is found too.
proc find_net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" && ![string match {*\\*} $name]} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst_named {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && ![string match {*\\*} $name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# =============================================================================
# Placement
# =============================================================================
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each new cell aims at the mean of its nets' centres, a net's centre being
# the mean of its other pins. A new cell that meets only other new cells
# waits until they have their aims.
proc new_cell_targets {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] $inst
    }
    set targets [dict create]
    while {[dict size $targets] < [dict size $new]} {
        set found {}
        dict for {name inst} $new {
            if {[dict exists $targets $name]} continue
            set centres {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set points {}
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $new [$peer getName]]} {
                        if {[dict exists $targets [$peer getName]]} {
                            lappend points [dict get $targets [$peer getName]]
                        }
                    } elseif {[$peer isPlaced]} {
                        lappend points [box_centre [$peer getBBox]]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend points [box_centre [$bterm getBBox]]
                }
                if {[llength $points]} {
                    lappend centres [mean_point $points]
                }
            }
            if {[llength $centres]} {
                lappend found $name [mean_point $centres]
            }
        }
        if {![llength $found]} {
            error "new_cell_targets: no placed cell or port on the nets of [join [dict keys $new] {, }]"
        }
        foreach {name point} $found {
            dict set targets $name $point
        }
    }
    return $targets
}

# Rows by their lower edge, each as segments {x0 x1 site_width orient}, and
# the cells other than fill in each row as spans {x0 x1 padded}. The
# detailed placer takes fill and decap (CORE SPACER) for cells too, and the
# released layout is filled wall to wall, so a new cell's sites are chosen
# here and their fill removed before the placer checks them.
proc row_index {} {
    global padded
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spans [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set pad [expr {[$master getName] in $padded}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend spans $y [list [$box xMin] [$box xMax] $pad]
        }
    }
    return [list $rows $spans $height]
}

# The site nearest a point where a master fits among the cells other than
# fill, with the padding of rules.tcl on both sides of itself and of padded
# neighbours. Returns {x y orient}.
proc free_site {index master x y} {
    global padded
    lassign $index rows spans height
    set width [$master getWidth]
    set own [expr {[$master getName] in $padded}]
    set best {}
    set best_cost Inf
    dict for {row_y segments} $rows {
        set rise [expr {abs($row_y + $height / 2.0 - $y)}]
        if {$rise >= $best_cost} continue
        set occupied [expr {[dict exists $spans $row_y] ? [lsort -integer -index 0 [dict get $spans $row_y]] : {}}]
        foreach segment $segments {
            lassign $segment x0 x1 site orient
            set left $x0
            set left_pad 0
            foreach span [concat $occupied [list [list $x1 $x1 0]]] {
                lassign $span sx0 sx1 pad
                if {$sx1 <= $x0 || $sx0 > $x1} continue
                set low  [expr {$left + ($left_pad + $own) * $site}]
                set high [expr {min($sx0, $x1) - ($pad + $own) * $site}]
                set at [expr {round($x - $width / 2.0)}]
                set at [expr {max($low, min($at, $high - $width))}]
                set at [expr {$x0 + (($at - $x0 + $site - 1) / $site) * $site}]
                if {$at + $width > $high} {
                    set at [expr {$at - $site}]
                }
                if {$at >= $low && $at + $width <= $high} {
                    set cost [expr {$rise + abs($at + $width / 2.0 - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $at $row_y $orient]
                    }
                }
                set left [expr {max($left, $sx1)}]
                set left_pad $pad
            }
        }
    }
    if {![llength $best]} {
        error "free_site: no room for [$master getName] in any row"
    }
    return $best
}

# Each new cell takes the free site nearest its aim, the fill and decap on
# those sites and on its padding are removed, and the placer then checks the
# new cells with every other cell locked. A new cell placed before, now of
# another size, is placed afresh. Returns the removed fill count.
proc place_new_cells {cells} {
    global padded
    set block [ord::get_db_block]
    foreach inst $cells {
        $inst setPlacementStatus NONE
    }
    set index [row_index]
    lassign $index rows spans height
    set clear [dict create]
    set chosen [dict create]
    dict for {name point} [new_cell_targets $cells] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign [free_site $index $master {*}$point] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set chosen $name [list $x $y]
        set pad [expr {[$master getName] in $padded}]
        dict lappend spans $y [list $x [expr {$x + [$master getWidth]}] $pad]
        set site [lindex [dict get $rows $y] 0 2]
        dict lappend clear $y [list [expr {$x - $pad * $site}] [expr {$x + [$master getWidth] + $pad * $site}]]
        lset index 1 $spans
    }

    set removed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        if {![dict exists $clear [$box yMin]]} continue
        foreach span [dict get $clear [$box yMin]] {
            lassign $span x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend removed $inst
                break
            }
        }
    }
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $chosen [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name place} $chosen {
        if {[[$block findInst $name] getLocation] ne $place} {
            error "place_new_cells: the placer moved $name from its chosen site"
        }
    }
    return [llength $removed]
}

# Name, master, place, orientation and status of every instance
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Instances of the snapshot that now stand elsewhere or in another
# orientation. Removed instances and fill are left to the caller.
proc moved_cells {snapshot} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name held} $snapshot {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $held master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    return $moved
}

# =============================================================================
# Long pins joined above M1
# =============================================================================
# The routing stages' rule: a wire that joins a pin on a long shape above M1
# (of the cells in use, the scan flop's 1.02 um SE bar on M2) can stop an
# incremental detailed route with DRT-1231, in a routing window that holds
# the wire but not the pin's access point. Such nets lose their wires.
set long_pin_um 0.5

proc wire_boxes {wire} {
    set decoder [odb::dbWireDecoder]
    set boxes {}
    $decoder begin $wire
    set have_point 0
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set have_point 0
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
            set level [[$decoder getLayer] getRoutingLevel]
            set half [expr {[[$decoder getLayer] getWidth] / 2}]
            if {$have_point} {
                lappend boxes [list $level [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                    [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
            }
            set px $x
            set py $y
            set have_point 1
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getRoutingLevel] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                    [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
            }
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [$decoder getPoint] x y
            lappend boxes [list [[$decoder getLayer] getRoutingLevel] \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    return $boxes
}

proc long_pin_boxes {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set key    [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists ::long_pin_cache($key)]} {
        set long [expr {round($::long_pin_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                if {max([$shape getDX], [$shape getDY]) < $long} continue
                lappend boxes [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set ::long_pin_cache($key) $boxes
    }

    # Pin shapes are held in the master's frame
    set cell   [$inst getBBox]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set placed {}
    foreach box $::long_pin_cache($key) {
        lassign $box level x0 y0 x1 y1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend placed [list $level [expr {[$cell xMin] + $x0}] [expr {[$cell yMin] + $y0}] \
            [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}]]
    }
    return $placed
}

# Long pin shapes of a net that its wire touches
proc long_pin_joins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins {*}[long_pin_boxes $iterm]
    }
    if {![llength $pins]} {
        return {}
    }
    set joined {}
    foreach box [wire_boxes [$net getWire]] {
        lassign $box level x0 y0 x1 y1
        foreach pin $pins {
            lassign $pin pin_level px0 py0 px1 py1
            if {$level == $pin_level && $x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1 && $pin ni $joined} {
                lappend joined $pin
            }
        }
    }
    return $joined
}

# =============================================================================
# Routing
# =============================================================================
# The changed nets lose their wires and get new global routes of their own,
# which leave the other nets' guides as they are, and the detailed router
# then routes every net without wires. Clock nets above the leaves keep
# their wires, and a change that reaches one stops the step.
#
# The long-pin rule takes the nets whose joins lie within reach_um of a
# changed net's pins, or every such net of the block when reach_um is
# empty. Returns the counts of changed nets and of nets routed again for the
# rule.
proc route_changed_nets {nets reach_um drc_report} {
    global signal_layers grt_adjustment
    set block [ord::get_db_block]
    set held [dict create]
    foreach net [upper_clock_nets] {
        dict set held [$net getName] 1
    }
    set changed [dict create]
    foreach net $nets {
        if {[dict exists $held [$net getName]]} {
            error "route_changed_nets: [$net getName] is a clock net above the leaves, routed on M6 and M7 alone"
        }
        dict set changed [$net getName] $net
    }

    # Reach of the changed nets
    set areas {}
    if {$reach_um ne ""} {
        set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
        dict for {name net} $changed {
            set boxes {}
            foreach iterm [$net getITerms] {
                lappend boxes [$iterm getBBox]
            }
            foreach bterm [$net getBTerms] {
                lappend boxes [$bterm getBBox]
            }
            if {![llength $boxes]} continue
            set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
            set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
            set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
            lappend areas [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        }
    }

    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment $signal_layers $grt_adjustment
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    global_route -congestion_iterations 30 -verbose

    set joins 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        if {[dict exists $changed [$net getName]]} continue
        set joined [long_pin_joins $net]
        if {![llength $joined]} continue
        set near [expr {$reach_um eq ""}]
        foreach pin $joined {
            lassign $pin level px0 py0 px1 py1
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {$near} {
            odb::dbWire_destroy [$net getWire]
            incr joins
        }
    }

    route_in_attempts $drc_report
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations} {
        error "route_changed_nets: the router left $violations violations, see $drc_report"
    }

    set unrouted {}
    dict for {name net} $changed {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "route_changed_nets: no wires on [join $unrouted {, }]"
    }
    return [list [dict size $changed] $joins]
}

# Detailed routing, again after a stop on DRT-1231
# The router can stop on a pin without an access point of a net that no
# change touched: on the first derived change, the D pin of a lane's
# header_build flop, whose net the repair passes had ripped up near new
# wires. That net then loses its wires too and the router runs again, as
# often as route_attempts allows. Each attempt's router log is kept in its
# own file, since a caught stop would otherwise leave an error line in the
# step's log.
set route_attempts 4

proc route_in_attempts {drc_report} {
    global route_attempts
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
        set log [file rootname $drc_report]_attempt$attempt.log
        utl::redirectFileBegin $log
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        utl::redirectFileEnd
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [regexp -all -inline -line {^\[INFO DRT-0199\].*$} $text] {
            puts "route_in_attempts: attempt $attempt, $line"
        }
        if {!$failed} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "route_in_attempts: the router stopped with $message, see $log"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error "route_in_attempts: the router found no access point on $pin, whose net has no wires to remove"
        }
        puts "route_in_attempts: attempt $attempt stopped on DRT-1231 at $pin, [[$iterm getNet] getName] routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    error "route_in_attempts: the router stopped in all $route_attempts attempts"
}

# Wire points of the clock nets above the leaves that lie below M6 away from
# their own pins, by net, as the clock routing stage counts them. The router
# can move neighbouring wires, the clock trunks too, so each net is held to
# the count that it had before a route.
proc clock_strays {} {
    set strays [dict create]
    foreach net [upper_clock_nets] {
        dict set strays [$net getName] [stray_lower_points $net 1.0]
    }
    return $strays
}

proc check_clock_strays {before} {
    set strayed {}
    dict for {name points} [clock_strays] {
        if {$points > [dict get $before $name]} {
            lappend strayed "$name has $points wire points below M6 away from its pins"
        }
    }
    if {[llength $strayed]} {
        error "check_clock_strays: clock nets above the leaves left M6 and M7:\n  [join $strayed "\n  "]"
    }
}

# Markers of a checker report, each as its type, layer and box in microns
proc checker_markers {path} {
    set markers {}
    set type ""
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return $markers
}
