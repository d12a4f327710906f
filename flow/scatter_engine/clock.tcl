# =============================================================================
# clock.tcl
# core_clk trunk, memory clock pins, upper clock nets
# =============================================================================
# Sourced by the clock tree stage with the placed database and the functional
# constraints loaded. The first part builds the trunk before the tree builder
# runs, and the procedures below are called after it.

set trunk_buffer  BUFx16f_ASAP7_75t_SL
set tree_buffers  {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_layers  {M6 M7}
set trunk_stops   2
set trunk_clear   2.0

set trunk_block [ord::get_db_block]
set trunk_units [$trunk_block getDbUnitsPerMicron]

# =============================================================================
# Sink centroid
# =============================================================================
set sink_x 0.0
set sink_y 0.0
set sinks  0
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
if {$sinks == 0} {
    error "clock: no register clock pins found"
}
set root_x [expr {$sink_x / $sinks / $trunk_units}]
set root_y [expr {$sink_y / $sinks / $trunk_units}]

set clock_net   [$trunk_block findNet core_clk]
set clock_pin   [lindex [[$trunk_block findBTerm core_clk] getBPins] 0]
set port_box    [$clock_pin getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $trunk_units}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $trunk_units}]
puts [format "clock: %d register clock pins, centroid (%.1f, %.1f) um, port (%.1f, %.1f) um, trunk %.1f um" \
    $sinks $root_x $root_y $port_x $port_y [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]

# =============================================================================
# Trunk stops
# =============================================================================
# The stops lie on the straight line from the port to the centroid, one
# beside the port and the root. The 146 um between them on M6 and M7 cost
# about 45 ps, and a stop half way added 12 ps. A stop that falls on a macro or
# its halo moves to the nearest free edge, and one at the port moves into the
# core by the clearance.
proc trunk_free_point {x y} {
    global trunk_units trunk_clear
    set core [[ord::get_db_block] getCoreArea]
    set margin [expr {round($trunk_clear * $trunk_units)}]
    set px [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, round($x * $trunk_units)))}]
    set py [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, round($y * $trunk_units)))}]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$px <= $x0 || $px >= $x1 || $py <= $y0 || $py >= $y1} continue
        set moves [list [list [expr {$px - $x0}] $x0 $py] [list [expr {$x1 - $px}] $x1 $py] \
                        [list [expr {$py - $y0}] $px $y0] [list [expr {$y1 - $py}] $px $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance px py
    }
    return [list $px $py]
}

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_insts  {}
set driven_net   $clock_net
set loads        {}
foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
}

for {set stop 0} {$stop < $trunk_stops} {incr stop} {
    set fraction [expr {double($stop) / ($trunk_stops - 1)}]
    lassign [trunk_free_point [expr {$port_x + $fraction * ($root_x - $port_x)}] \
                              [expr {$port_y + $fraction * ($root_y - $port_y)}]] px py
    set inst [odb::dbInst_create $trunk_block $trunk_master clock_trunk_$stop]
    $inst setOrient R0
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driven_net
    set driven_net [odb::dbNet_create $trunk_block clock_trunk_net_$stop]
    $driven_net setSigType CLOCK
    [$inst findITerm Y] connect $driven_net
    lappend trunk_insts $inst
    puts [format "clock: trunk stop %d at (%.1f, %.1f) um" $stop [microns $px] [microns $py]]
}

# Every load of the port moves to the root
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven_net
}
set root_net $driven_net

# =============================================================================
# Memory clock pins
# =============================================================================
# The tree builder would put the memories on a tree of their own, clocked
# well before the registers. Their clock pins are taken off the root here and
# hung on the nearest leaf net of the register tree once it is built.
set memory_clock_pins {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $root_net} continue
        lappend memory_clock_pins $iterm
        $iterm disconnect
    }
}
puts "clock: [llength $memory_clock_pins] memory clock pins taken off the root"

# =============================================================================
# After the tree
# =============================================================================
# A leaf net is one that reaches a register clock pin. Nets below the root
# are traced through the tree's buffers only, never through a clock gate,
# because a memory on the free-running clock must stay off gated branches.
proc clock_leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set has_register 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {![string match ICG* $name] && ![$master isBlock]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Each memory gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer. A memory clock pin loads 25 fF, as much
# as a whole leaf cluster, and hung on a leaf net it would slow that leaf.
set memory_buffer BUFx12f_ASAP7_75t_SL

proc hang_memory_clocks {} {
    global memory_clock_pins root_net memory_buffer
    set block [ord::get_db_block]
    set leaves [clock_leaf_nets $root_net]
    if {[llength $leaves] == 0} {
        error "clock: no leaf net below the root"
    }
    set drivers {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok x y
            lappend drivers [list [$input getNet] $x $y]
        }
    }
    if {[llength $drivers] == 0} {
        error "clock: no leaf buffer below the root"
    }

    set by_memory [dict create]
    foreach iterm $memory_clock_pins {
        dict lappend by_memory [[$iterm getInst] getName] $iterm
    }
    set master [[ord::get_db] findMaster $memory_buffer]
    set count 0
    dict for {name iterms} $by_memory {
        set px 0
        set py 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok x y
            incr px $x
            incr py $y
        }
        set px [expr {$px / [llength $iterms]}]
        set py [expr {$py / [llength $iterms]}]

        set best ""
        set best_distance ""
        foreach driver $drivers {
            lassign $driver net x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }

        # Beside the pins, outside the memory on its pin edge
        set box [[[lindex $iterms 0] getInst] getBBox]
        set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
        set bx [expr {$side < 0 ? [$box xMin] - 3 * [$master getWidth] : [$box xMax] + [$master getWidth]}]
        set buffer [odb::dbInst_create $block $master clock_memory_$count]
        $buffer setOrient R0
        $buffer setLocation $bx $py
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_memory_net_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        puts [format "clock: %s on %s through %s, %.1f um from the leaf buffer" $name [$best getName] \
            [$buffer getName] [microns $best_distance]]
        incr count
    }
}

# The global router holds nets marked as clocks that reach no register clock
# pin to the clock layers. The tree builder's delay nets and the trunk need
# the mark too, so every core_clk net above the leaves gets it here, traced
# from the port through buffers, inverters and clock gates.
proc mark_upper_clock_nets {} {
    set block [ord::get_db_block]
    set queue [list [$block findNet core_clk]]
    set seen [dict create]
    set upper 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name]} {
                set leaf 1
                lappend next [[$inst findITerm GCLK] getNet]
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            $net setSigType CLOCK
            incr upper
        }
        foreach candidate $next {
            if {$candidate ne "NULL"} {
                lappend queue $candidate
            }
        }
    }
    puts "clock: $upper core_clk nets above the leaves marked for the clock layers"
}
