# =============================================================================
# clock.tcl
# core_clk trunk, leaf drivers, upper clock nets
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
# each memory gets a leaf driver of its own beside its pins, like a clock gate
# at its registers. A memory clock pin loads about 25 fF, and the buffer is
# chosen so that its delay at one or two pins comes within a few ps of an
# ICGx4 at a full register cluster (about 42 ps at SS).
set memory_clock_pins {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $root_net} continue
        lappend memory_clock_pins $iterm
        $iterm disconnect
    }
}
puts "clock: [llength $memory_clock_pins] memory clock pins taken off the root"

set memory_buffers {1 BUFx6f_ASAP7_75t_SL 2 BUFx10_ASAP7_75t_SL}
set leaf_drivers {}

set by_memory [dict create]
foreach iterm $memory_clock_pins {
    dict lappend by_memory [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name iterms} $by_memory {
    set master [[ord::get_db] findMaster [dict get $memory_buffers [expr {min([llength $iterms], 2)}]]]
    set px 0
    set py 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr px $x
        incr py $y
    }
    set px [expr {$px / [llength $iterms]}]
    set py [expr {$py / [llength $iterms]}]

    # Beside the pins, outside the memory on its pin edge
    set box [[[lindex $iterms 0] getInst] getBBox]
    set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
    set bx [expr {$side < 0 ? [$box xMin] - 3 * [$master getWidth] : [$box xMax] + [$master getWidth]}]
    set buffer [odb::dbInst_create $trunk_block $master clock_memory_$count]
    $buffer setOrient R0
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $trunk_block clock_memory_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend leaf_drivers [list $buffer A]
    incr count
}
puts "clock: $count memory leaf buffers beside their clock pins"

# =============================================================================
# Clock gates at their registers
# =============================================================================
# Every clock gate is a leaf driver, like the tree's last buffers: it drives
# one compact cluster of registers with no buffer below it. A gate whose
# registers number more than a leaf cluster, or spread wider, is cloned, one
# copy on the same enable for each cluster, and each copy is placed at its
# cluster. The clusters come from halving the registers' box across its
# longer side until each part fits.
#
# A cluster holds at most 16 registers in a box of 20 um (width plus height),
# which loads an ICGx4 with about 10 fF of clock pins and 8 fF of wire, or
# about 45 ps at SS and 40 ps of slew at TT. With 20 registers in 24 um, as
# on runs 14 to 23, the full clusters' gates came about 10 ps later in the
# tree stage's estimate and the spread of arrivals was 74 ps against 55 ps.
#
# The tree builder then clusters the leaf drivers' stand-ins in groups of at
# most 15 within 20 um, which gives it about 120 clusters and three levels
# below the root on this core. Groups of 20 within 24 um gave the same number
# of levels with up to 40 fF on a cluster buffer, and groups of 30 within
# 40 um one level fewer but 100 ps of spread.
set leaf_size     16
set leaf_span     20.0
set tree_size     15
set tree_span     20.0
set gate_masters  {5 ICGx2_ASAP7_75t_SL 10 ICGx3_ASAP7_75t_SL 16 ICGx4_ASAP7_75t_SL}

# A cluster must not reach across a memory either. On run 15 three gate
# copies drove registers on both sides of the rank memory column or of a list
# memory, and the router took 100 um of wire round the memory for a 20 um
# span, which gave up to 107 ps of clock slew at TT.
set leaf_blocks {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend leaf_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc leaf_crosses_block {x0 y0 x1 y1} {
    global leaf_blocks
    foreach box $leaf_blocks {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

proc leaf_clusters {sinks} {
    global leaf_size leaf_span
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width  [microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set crosses [leaf_crosses_block [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    if {[llength $sinks] <= $leaf_size && $width + $height <= $leaf_span && !$crosses} {
        return [list $sinks]
    }
    if {[llength $sinks] == 1} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_clusters [lrange $sorted 0 $half-1]] [leaf_clusters [lrange $sorted $half end]]]
}

proc gate_master {count} {
    global gate_masters
    foreach {limit name} $gate_masters {
        if {$count <= $limit} {
            return [[ord::get_db] findMaster $name]
        }
    }
    return [[ord::get_db] findMaster [lindex $gate_masters end]]
}

set gate_clones 0
set gate_insts  {}
foreach inst [$trunk_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} continue

    set clusters [leaf_clusters $sinks]
    set number 0
    foreach cluster $clusters {
        set cx 0
        set cy 0
        foreach sink $cluster {
            incr cx [lindex $sink 1]
            incr cy [lindex $sink 2]
        }
        set cx [expr {$cx / [llength $cluster]}]
        set cy [expr {$cy / [llength $cluster]}]
        set master [gate_master [llength $cluster]]
        if {$number == 0} {
            set gate $inst
            $gate swapMaster $master
        } else {
            set gate [odb::dbInst_create $trunk_block $master [$inst getName]_leaf_$number]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $trunk_block [$gated_net getName]_leaf_$number]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_clones
        }
        $gate setOrient R0
        $gate setLocation [expr {$cx - [[$gate getMaster] getWidth] / 2}] $cy
        $gate setPlacementStatus PLACED
        lappend gate_insts $gate
        incr number
    }
}
puts "clock: [llength $gate_insts] clock gates at their registers, $gate_clones of them clones"

foreach gate $gate_insts {
    lappend leaf_drivers [list $gate CLK]
}

# =============================================================================
# Free registers
# =============================================================================
# Registers without a clock gate get a leaf buffer of their own in the same
# way, from clusters of the same size and span, so that every register is
# reached through exactly one leaf driver. Each buffer is the one whose delay
# matches the gate that a cluster of its size would get (BUFx2 against ICGx2
# and so on, within 5 ps at SS and TT from 5 to 40 fF).
set free_buffers {5 BUFx2_ASAP7_75t_SL 10 BUFx3_ASAP7_75t_SL 16 BUFx4f_ASAP7_75t_SL}

set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
}
set number 0
foreach cluster [leaf_clusters $sinks] {
    set cx 0
    set cy 0
    foreach sink $cluster {
        incr cx [lindex $sink 1]
        incr cy [lindex $sink 2]
    }
    set cx [expr {$cx / [llength $cluster]}]
    set cy [expr {$cy / [llength $cluster]}]
    set name [lindex $free_buffers end]
    foreach {limit candidate} $free_buffers {
        if {[llength $cluster] <= $limit} {
            set name $candidate
            break
        }
    }
    set master [[ord::get_db] findMaster $name]
    set buffer [odb::dbInst_create $trunk_block $master clock_leaf_$number]
    $buffer setOrient R0
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $trunk_block clock_leaf_net_$number]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaf_drivers [list $buffer A]
    incr number
}
puts "clock: [llength $sinks] free registers on $number leaf buffers"

# =============================================================================
# Stand-ins
# =============================================================================
# The tree builder would put the gates and buffers below the root on trees
# of their own, so while it runs each leaf driver's clock input is replaced
# by a stand-in flop at the driver. The tree then balances the leaf drivers'
# inputs, and each driver takes its stand-in's place after the tree.
set stand_ins [dict create]
set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
set clock_roots {}
foreach driver $leaf_drivers {
    lassign $driver inst pin
    set input [$inst findITerm $pin]
    set net [$input getNet]
    if {[$net getName] ni $clock_roots} {
        lappend clock_roots [$net getName]
    }
    $input disconnect
    set stand_in [odb::dbInst_create $trunk_block $stand_in_master [$inst getName]_stand_in]
    $stand_in setLocation {*}[$inst getLocation]
    $stand_in setPlacementStatus PLACED
    [$stand_in findITerm CLK] connect $net
    dict set stand_ins $inst [list $stand_in $pin]
}
if {[$root_net getName] ni $clock_roots} {
    lappend clock_roots [$root_net getName]
}
puts "clock: [dict size $stand_ins] leaf drivers behind stand-ins, tree roots [join $clock_roots {, }]"

# =============================================================================
# After the tree
# =============================================================================
# A leaf net is one that reaches a register clock pin. Nets below the root
# are traced through buffers only, never through a clock gate.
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

proc hang_leaf_drivers {} {
    global stand_ins
    dict for {inst entry} $stand_ins {
        lassign $entry stand_in pin
        set net [[$stand_in findITerm CLK] getNet]
        odb::dbInst_destroy $stand_in
        [$inst findITerm $pin] connect $net
    }
    puts "clock: [dict size $stand_ins] leaf drivers in place of their stand-ins"
}

# The global router holds nets marked as clocks that reach no register clock
# pin to the clock layers. The tree builder's delay nets and the trunk need
# the mark too, so every core_clk net above the leaves gets it here, traced
# from the port through buffers, inverters and clock gates. A net that reaches
# a register, memory or clock gate is a leaf net.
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

# The tree builder leaves a leaf net wider than a leaf cluster where a clock
# has too few registers for its sink clustering: on run 14 one host_clk leaf
# buffer reached event FIFO registers 31 um away, at 139 ps of slew at TT.
# Such a net, and one that reaches across a memory, is split into leaf
# clusters, and every cluster but the one nearest the buffer gets a copy of
# the buffer, driven from the same net, so that the level count stays the
# same. A net that also feeds tree buffers is left whole, since a copy would
# put those branches a level lower. On run 17 two host_clk leaf buffers stood
# west of the even list memory and their registers east of it, at up to 106 ps
# of slew at TT, so a buffer with a memory between it and its nearest cluster
# moves to that cluster.
proc split_leaf_nets {} {
    global root_net leaf_span
    set block [ord::get_db_block]
    set nets [concat [clock_leaf_nets $root_net] [clock_leaf_nets [$block findNet host_clk]]]
    set copies 0
    set split 0
    set moved 0
    foreach net $nets {
        set driver NULL
        set sinks {}
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set feeds_tree 1
            }
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm $x $y]
        }
        if {$driver eq "NULL" || $feeds_tree} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
        set span [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        lassign [$driver getAvgXY] ok bx by
        set crosses [leaf_crosses_block [expr {min($bx, [lindex $xs 0])}] [expr {min($by, [lindex $ys 0])}] \
            [expr {max($bx, [lindex $xs end])}] [expr {max($by, [lindex $ys end])}]]
        if {$span <= $leaf_span && !$crosses} continue

        set buffer [$driver getInst]
        set placed {}
        foreach cluster [leaf_clusters $sinks] {
            set cx 0
            set cy 0
            foreach sink $cluster {
                incr cx [lindex $sink 1]
                incr cy [lindex $sink 2]
            }
            set cx [expr {$cx / [llength $cluster]}]
            set cy [expr {$cy / [llength $cluster]}]
            lappend placed [list [expr {abs($cx - $bx) + abs($cy - $by)}] $cx $cy $cluster]
        }
        set placed [lsort -integer -index 0 $placed]

        # The buffer keeps the nearest cluster, and moves to it if a memory
        # lies between them, since the net above it may cross on M6 and M7
        lassign [lindex $placed 0] distance cx cy cluster
        set cluster_xs [lmap sink $cluster {lindex $sink 1}]
        set cluster_ys [lmap sink $cluster {lindex $sink 2}]
        if {[leaf_crosses_block [tcl::mathfunc::min $bx {*}$cluster_xs] [tcl::mathfunc::min $by {*}$cluster_ys] \
                [tcl::mathfunc::max $bx {*}$cluster_xs] [tcl::mathfunc::max $by {*}$cluster_ys]]} {
            $buffer setLocation [expr {$cx - [[$buffer getMaster] getWidth] / 2}] $cy
            incr moved
            puts [format "clock: %s moved %.1f um to its registers across a memory" [$buffer getName] \
                [microns $distance]]
        }

        set number 0
        foreach entry [lrange $placed 1 end] {
            lassign $entry distance cx cy cluster
            incr number
            set master [$buffer getMaster]
            set copy [odb::dbInst_create $block $master [$buffer getName]_split_$number]
            $copy setOrient R0
            $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect [[$buffer findITerm A] getNet]
            set copy_net [odb::dbNet_create $block [$net getName]_split_$number]
            $copy_net setSigType CLOCK
            [$copy findITerm Y] connect $copy_net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
        if {$number > 0} {
            puts [format "clock: %s split, %.1f um wide, into %d leaf clusters" [$net getName] $span [expr {$number + 1}]]
            incr split
        }
    }
    puts "clock: $split leaf nets split, $copies leaf buffers added, $moved moved to their registers"
}

# Tree levels above each leaf driver, counted in buffers from the root
proc leaf_driver_levels {} {
    global stand_ins root_net
    set levels {}
    dict for {inst entry} $stand_ins {
        set input [$inst findITerm [lindex $entry 1]]
        set net [$input getNet]
        set depth 0
        while {$net ne "NULL" && $net ne $root_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            incr depth
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $root_net} continue
        lappend levels [list $input $depth]
    }
    return $levels
}

proc report_leaf_levels {} {
    set counts [dict create]
    foreach entry [leaf_driver_levels] {
        dict incr counts [lindex $entry 1]
    }
    foreach depth [lsort -integer [dict keys $counts]] {
        puts [format "clock: %4d leaf drivers %d buffers below the root" [dict get $counts $depth] $depth]
    }
}

# The tree builder hangs a sink that it cannot cluster on the nearest branch
# of the tree, so its leaf driver is reached one or more levels early (on run
# 23, the core reset synchronizer's first stage, 128 ps before the latest
# register). A core_clk leaf driver whose input net also feeds tree buffers
# moves to the nearest net that feeds leaf drivers alone. The tree builder's
# dummy loads, which drive nothing, do not count as tree buffers.
proc level_leaf_drivers {} {
    global stand_ins
    set last_nets [dict create]
    set early {}
    foreach level [leaf_driver_levels] {
        set input [lindex $level 0]
        set net [$input getNet]
        set branch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $stand_ins $inst]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                set branch 1
            }
        }
        if {$branch} {
            lappend early $input
        } elseif {![dict exists $last_nets $net]} {
            lassign [[$net getFirstOutput] getAvgXY] ok x y
            dict set last_nets $net [list $x $y]
        }
    }
    foreach input $early {
        lassign [$input getAvgXY] ok px py
        set best ""
        set best_distance 0
        dict for {net place} $last_nets {
            lassign $place x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        puts [format "clock: %s moved from %s to %s, %.1f um away" [[$input getInst] getName] \
            [[$input getNet] getName] [$best getName] [microns $best_distance]]
        $input disconnect
        $input connect $best
    }
    puts "clock: [llength $early] leaf drivers moved from tree branches to the last level"
}
