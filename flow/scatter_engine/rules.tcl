# =============================================================================
# rules.tcl
# Manufacturability rules for the scatter engine block
# =============================================================================
# Source in OpenROAD with the block's database loaded, after the floorplan.
# Tracks, obstructions and clock layers are stored in the database. Placement
# padding lives in the session only, so every session that places or
# legalizes cells sources this file again. Each part replaces what an earlier
# run left, so the script can be rerun on any stage's database.

set rules_block [ord::get_db_block]
set rules_tech  [ord::get_db_tech]
set rules_units [$rules_block getDbUnitsPerMicron]
set rules_die   [$rules_block getDieArea]

# =============================================================================
# Reserved tracks
# =============================================================================
# One M6 and M7 track in four belongs to the top-level datapath that crosses
# the block. Tracks are counted from the kit's first track (offset 0.016 um,
# pitch 0.064 um on both layers), and every track whose index is 3 modulo 4 is
# reserved. The preferred-direction grid keeps three patterns at four times the
# pitch, and a routing obstruction of one wire width covers each reserved
# track over the whole die, so that neither router uses it.
set reserved_layers  {M6 M7}
set reserved_offset  0.016
set reserved_every   4
set reserved_phase   3

foreach layer_name $reserved_layers {
    set layer     [$rules_tech findLayer $layer_name]
    set pitch     [$layer getPitch]
    set width     [$layer getWidth]
    set offset    [expr {round($reserved_offset * $rules_units)}]
    set step      [expr {$reserved_every * $pitch}]
    set vertical  [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set low  [$rules_die xMin]
        set high [$rules_die xMax]
    } else {
        set low  [$rules_die yMin]
        set high [$rules_die yMax]
    }

    # Keep the non-preferred pattern, rebuild the preferred one
    set grid  [$rules_block findTrackGrid $layer]
    set cross {}
    if {$grid ne "NULL"} {
        set patterns [expr {$vertical ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
        for {set i 0} {$i < $patterns} {incr i} {
            lappend cross [expr {$vertical ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}]
        }
        odb::dbTrackGrid_destroy $grid
    }
    set grid [odb::dbTrackGrid_create $rules_block $layer]
    foreach pattern $cross {
        lassign $pattern origin count spacing
        if {$vertical} {
            $grid addGridPatternY $origin $count $spacing
        } else {
            $grid addGridPatternX $origin $count $spacing
        }
    }
    set kept 0
    for {set phase 0} {$phase < $reserved_every} {incr phase} {
        if {$phase == $reserved_phase} continue
        set origin [expr {$low + $offset + $phase * $pitch}]
        set count  [expr {($high - $origin) / $step + 1}]
        if {$vertical} {
            $grid addGridPatternX $origin $count $step
        } else {
            $grid addGridPatternY $origin $count $step
        }
        incr kept $count
    }

    # Obstructions over the reserved tracks, replacing earlier ones
    foreach obstruction [$rules_block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set thin [expr {$vertical ? [$box getDX] : [$box getDY]}]
        if {$thin == $width} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set reserved 0
    for {set center [expr {$low + $offset + $reserved_phase * $pitch}]} {$center < $high} {incr center $step} {
        set from [expr {$center - $width / 2}]
        set to   [expr {$from + $width}]
        if {$vertical} {
            odb::dbObstruction_create $rules_block $layer $from [$rules_die yMin] $to [$rules_die yMax]
        } else {
            odb::dbObstruction_create $rules_block $layer [$rules_die xMin] $from [$rules_die xMax] $to
        }
        incr reserved
    }
    puts "rules: $layer_name keeps $kept tracks and reserves $reserved"
}

# =============================================================================
# Clock layers
# =============================================================================
# The range is stored in the block and read by the global router, which gives
# it to every net it marks as a clock that reaches no register clock pin: the
# trunk and the tree levels above the leaves. Leaf nets keep the signal range.
# The detailed router follows the global guides, and pin access below M6
# stays allowed. OpenROAD has no layer range for a single net.
set_routing_layers -clock M6-M7

# =============================================================================
# Placement padding
# =============================================================================
# One site on each side of clock gates and of every standard cell with six or
# more signal pins, found from the masters' terminals.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set name [$master getName]
        if {$signals >= 6 || [string match ICG* $name]} {
            lappend padded $name
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "rules: [llength $padded] masters padded by one site on each side"
