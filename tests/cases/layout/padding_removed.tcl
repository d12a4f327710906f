# =============================================================================
# padding_removed.tcl
# Placed database with padded cells pushed against a neighbour
# =============================================================================
# LAYOUT_DB=placed.odb DAMAGED_DB=bad.odb \
#     openroad -no_init -no_splash -threads 4 -exit tests/cases/layout/padding_removed.tcl
# One clock gate and two cells with six or more signal pins are moved west
# until they abut the next logic cell. Fill in the way is removed, so the
# placement stays free of overlaps.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set wanted {gate 1 dense 2}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst
        set master [$inst getMaster]
        set kind [expr {[string match ICG* [$master getName]] ? "gate" : ([signal_pins $master] >= 6 ? "dense" : "")}]
        if {$kind eq "" || [dict get $wanted $kind] == 0} continue

        # Nearest cell to the west that is not fill
        set fill {}
        set neighbour NULL
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $cells $j 2]
            if {[[$other getMaster] getType] eq "CORE_SPACER"} {
                lappend fill $other
                continue
            }
            set neighbour $other
            set edge [lindex $cells $j 1]
            break
        }
        if {$neighbour eq "NULL" || $edge >= $x0} continue
        set other_master [$neighbour getMaster]
        if {[$other_master getType] ne "CORE" || [string match ICG* [$other_master getName]] ||
            [signal_pins $other_master] >= 6} continue

        foreach cell $fill {
            odb::dbInst_destroy $cell
        }
        $inst setLocation $edge [lindex [$inst getLocation] 1]
        puts "damage: [$inst getName] ([$master getName]) moved west by [expr {$x0 - $edge}] nm onto [$neighbour getName]"
        dict incr wanted $kind -1
        break
    }
    if {[dict get $wanted gate] == 0 && [dict get $wanted dense] == 0} break
}

write_db $::env(DAMAGED_DB)
