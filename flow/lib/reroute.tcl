# =============================================================================
# reroute.tcl
# Router violations and slew left by the ECO round
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (ECO database), FLOW_DRC (the
# router's violation report of that database), FLOW_SPEF (its extracted
# parasitics)
#
# The ECO round routes every signal net again, and its router can end with a
# few violations that its own repair passes did not clear (on run 22, one M2
# spacing between net16325 and the edge of rank RAM 3). Each net named in a
# violation, and each signal net of the standard cells within reroute_reach_um
# of it, loses its wires and is routed again with every other wire kept.
# Clock nets above the leaves keep theirs, since they were routed on M6 and M7
# with the lower layers closed, unless the signal routes pushed them below M6
# (section below). A database with no violation, no slew miss and no such
# clock net is written as it was read.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
source $::env(FLOW_BLOCK)/clock_routes.tcl
set ::clock_tree_built 1
read_checked_sdc func
set_parasitics_model
dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

set reroute_reach_um 2.0

# =============================================================================
# Violations
# =============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($reroute_reach_um * $units)}]
set boxes {}
set named {}
set report [open $::env(FLOW_DRC)]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            lappend named $name
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {round($x0 * $units) - $reach}] [expr {round($y0 * $units) - $reach}] \
            [expr {round($x1 * $units) + $reach}] [expr {round($y1 * $units) + $reach}]]
    } elseif {[string trim $line] ne "" && ![regexp {^violation type:} $line]} {
        error "reroute: unread line in $::env(FLOW_DRC): $line"
    }
}
close $report
puts "reroute: [llength $boxes] router violations in $::env(FLOW_DRC)"

# =============================================================================
# Slew on the round's new wires
# =============================================================================
# The ECO round judges slew on the wires that it then routes again, and the
# new route of a net can be much slower. On run 25 the far loads of net16128
# (108 loads over 29 x 15 um) went from 259 ps to 337 ps at less wire
# capacitance, because the new route reached them on a longer resistive path.
# Each signal net with loads over the slew limit on the round's own extracted
# wires gets a buffer at the centroid of those loads, which then drives them
# alone. Both nets are routed again below.
set slew_buffer BUFx4f_ASAP7_75t_R
set slew_report $out/slew_eco.rpt
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end

set slew_loads [dict create]
set slew_file [open $slew_report]
foreach line [split [read $slew_file] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $slew_loads [$net getName]] || $name ni [dict get $slew_loads [$net getName]]} {
        dict lappend slew_loads [$net getName] $name
    }
}
close $slew_file
puts "reroute: [dict size $slew_loads] signal nets with loads over the slew limit"

# =============================================================================
# Clock nets above the leaves pushed below M6
# =============================================================================
# The routes of the signal nets can move a clock wire. On the first build of
# the mended counter bank, clknet_leaf_62_clock_trunk_net_1 left the routing
# stage with 1.5 um of M5 up to 1.18 um from its pins, and another build's
# ECO round put 5.4 um of M3 to M5 on clknet_4_14_0_clock_trunk_net_1. Each
# such net loses its wires and is routed again with its guides lifted to M6
# and M7. Obstructions on M3 to M5 round the stray wires were tried first and
# were not used: they lie on the supply stripes and via stacks, and a route
# of the release 2.0 build with 13 such boxes still had 608 violations after
# eleven iterations.
set clock_reach_um 1.0

# A wire box below M6 strays when it reaches farther than clock_reach_um
# beyond the nearest pin of its net, the measure of the rule check
proc stray_clock_boxes {net reach_um} {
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
    set found {}
    foreach box [lower_wire_boxes $net 0] {
        lassign $box x0 y0 x1 y1
        set best 1e12
        foreach pin $pins {
            set beyond [expr {max(0, [$pin xMin] - $x0, $x1 - [$pin xMax], [$pin yMin] - $y0, $y1 - [$pin yMax])}]
            set best [expr {min($best, $beyond)}]
        }
        if {$best > $reach} {
            lappend found $box
        }
    }
    return $found
}

set stray_clock {}
foreach net [upper_clock_nets] {
    set found [stray_clock_boxes $net $clock_reach_um]
    if {[llength $found] == 0} continue
    lappend stray_clock $net
    puts "reroute: [$net getName] has [llength $found] wire boxes below M6 beyond $clock_reach_um um of its pins"
}
puts "reroute: [llength $stray_clock] clock nets above the leaves with wire below M6 away from their pins"

# The stage runs as openroad's main script, where return is an error (run 25,
# the first ECO round to end without a violation)
if {[llength $boxes] == 0 && [dict size $slew_loads] == 0 && [llength $stray_clock] == 0} {
    write_db $out/$design.odb
    exit 0
}

global_route -start_incremental
set nets [dict create]
set slew_buffers 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
dict for {net_name pins} $slew_loads {
    set x 0.0
    set y 0.0
    foreach name $pins {
        set box [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / $units}]
    set y [expr {$y / [llength $pins] / $units}]
    set net_option [expr {[llength $pins] > 1 ? [list -net $net_name] : {}}]
    insert_buffer -buffer_cell $slew_buffer {*}$net_option -load_pins [lmap name $pins {sta::find_pin $name}] \
        -location [list $x $y] -buffer_name reroute_slew
    puts [format "reroute: %s buffers %d loads over the slew limit at (%.1f, %.1f)" $net_name [llength $pins] $x $y]
}
foreach inst [$block getInsts] {
    if {![string match reroute_slew* [$inst getName]]} continue
    incr slew_buffers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "reroute: $slew_buffers slew buffers, [dict size $nets] nets on them"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# =============================================================================
# Nets
# =============================================================================
set held [dict create]
foreach net [upper_clock_nets] {
    dict set held [$net getName] 1
}
foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "reroute: net $name of the violation report is not in the database"
    }
    dict set nets [$net getName] $net
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
        break
    }
}

foreach net $stray_clock {
    dict unset held [$net getName]
    dict set nets [$net getName] $net
}

set rerouted 0
dict for {name net} $nets {
    if {[dict exists $held $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "reroute: $rerouted nets routed again"
global_route -end_incremental
if {[llength $stray_clock] > 0} {
    hold_clock_guides $stray_clock
}

set_routing_layers -signal $signal_layers

# =============================================================================
# Long pins joined above M1
# =============================================================================
# The router can join a pin anywhere on its shapes. On the ECO round of the
# release build, net18275 met the SE pin of a flop on the pin's M2 bar, 1 um
# from the pin's access point on M1, and the incremental route of this stage
# stopped with DRT-1231 in a routing window that held the wire but not the
# access point. Every signal net whose wire lies on a long pin shape above
# M1 of one of its own pins loses its wires too. Of the cells in use only
# the scan flop's SE pin has one (an M2 bar of 1.02 um), and clock nets keep
# their wires.
set long_pin_um 0.5
set long_pin [expr {round($long_pin_um * $units)}]
set decoder [odb::dbWireDecoder]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT END_DECODE} {
    set opcode($op) [set ::odb::dbWireDecoder_$op]
}

proc wire_boxes {wire} {
    global decoder opcode
    set boxes {}
    $decoder begin $wire
    set have_point 0
    while {1} {
        set op [$decoder next]
        if {$op == $opcode(END_DECODE)} break
        if {$op == $opcode(PATH) || $op == $opcode(JUNCTION) || $op == $opcode(SHORT) || $op == $opcode(VWIRE)} {
            set have_point 0
        } elseif {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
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
        } elseif {$op == $opcode(VIA) || $op == $opcode(TECH_VIA)} {
            set via [expr {$op == $opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getRoutingLevel] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                    [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
            }
        } elseif {$op == $opcode(RECT)} {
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
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists ::long_pin_cache($key)]} {
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                if {max([$shape getDX], [$shape getDY]) < $::long_pin} continue
                lappend boxes [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set ::long_pin_cache($key) $boxes
    }

    # Pin shapes are held in the master's frame
    set cell [$inst getBBox]
    set width [$master getWidth]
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

set upper_joins 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[dict exists $nets [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins {*}[long_pin_boxes $iterm]
    }
    if {[llength $pins] == 0} continue
    set joined 0
    foreach box [wire_boxes [$net getWire]] {
        lassign $box level x0 y0 x1 y1
        foreach pin $pins {
            lassign $pin pin_level px0 py0 px1 py1
            if {$level == $pin_level && $x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
                set joined 1
                break
            }
        }
        if {$joined} break
    }
    if {$joined} {
        odb::dbWire_destroy [$net getWire]
        incr upper_joins
    }
}
puts "reroute: $upper_joins signal nets joined a long pin shape above M1, routed again"

# =============================================================================
# Every signal net
# =============================================================================
# Routed incrementally, the first build of the mended counter bank stopped
# three times on DRT-1231 at D pins of flops that no net or box of this stage
# came near (a command FIFO flop, a lane's offset flop), each time after 8 to
# 13 minutes. Every signal net therefore loses its wires and is routed again
# on its guides, with the clock nets kept, which costs about as much as one
# incremental attempt.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "reroute: $unrouted more signal nets routed again"

# Detailed routing, again after a stop on DRT-1231
# The router can stop on a pin without an access point of a net that this
# stage did not touch: on the first build of the mended counter bank, the D
# pin of a command FIFO flop 100 um from every box and net routed again here.
# That net then loses its wires too and the router runs again, as often as
# route_attempts allows. Each attempt's router log is kept in its own file,
# since a caught stop would otherwise leave an error line in the step's log.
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
            puts "reroute: attempt $attempt, $line"
        }
        if {!$failed} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "reroute: the router stopped with $message, see $log"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error "reroute: the router found no access point on $pin, whose net has no wires to remove"
        }
        puts "reroute: attempt $attempt stopped on DRT-1231 at $pin, [[$iterm getNet] getName] routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    error "reroute: the router stopped in all $route_attempts attempts"
}

route_in_attempts $out/drc_reroute.rpt

set left 0
foreach net $stray_clock {
    if {[$net getWire] eq "NULL" || [llength [stray_clock_boxes $net $clock_reach_um]] > 0} {
        incr left
        puts "reroute: [$net getName] still reaches below M6 away from its pins, or has no wire"
    }
}
puts "reroute: $left of [llength $stray_clock] clock nets routed again still below M6 away from their pins"
write_db $out/$design.odb
