# =============================================================================
# wire_on_reserved_track.tcl
# Routed database with wires on reserved M6 and M7 tracks
# =============================================================================
# LAYOUT_DB=routed.odb DAMAGED_DB=bad.odb \
#     openroad -no_init -no_splash -threads 4 -exit tests/cases/layout/wire_on_reserved_track.tcl
# The reserved tracks are found as the gaps of two pitches in the stored
# track grids, independently of the rules script.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set y_mid [expr {([$die yMin] + [$die yMax]) / 2}]

proc reserved_near {layer middle} {
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set pitch [$layer getPitch]
    set coordinates [lsort -integer [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
    set previous [lindex $coordinates 0]
    foreach coordinate [lrange $coordinates 1 end] {
        if {$coordinate - $previous == 2 * $pitch && $previous >= $middle} {
            return [expr {$previous + $pitch}]
        }
        set previous $coordinate
    }
    error "wire_on_reserved_track: no reserved [$layer getName] track past $middle"
}

# The first routed net that is not a supply takes both wires
set victim NULL
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set victim $net
        break
    }
}
if {$victim eq "NULL"} {
    error "wire_on_reserved_track: no routed net"
}
set wire [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
set half_length [expr {5 * $units}]

set m6 [$tech findLayer M6]
set y [reserved_near $m6 $y_mid]
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$x_mid - $half_length}] $y
$encoder addPoint [expr {$x_mid + $half_length}] $y
puts "damage: [$victim getName] gets 10 um of M6 on the reserved track at y = [expr {double($y) / $units}] um"

set m7 [$tech findLayer M7]
set x [reserved_near $m7 $x_mid]
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {$y_mid - $half_length}]
$encoder addPoint $x [expr {$y_mid + $half_length}]
puts "damage: [$victim getName] gets 10 um of M7 on the reserved track at x = [expr {double($x) / $units}] um"
$encoder end

write_db $::env(DAMAGED_DB)
