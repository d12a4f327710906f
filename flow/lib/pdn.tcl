# =============================================================================
# pdn.tcl
# Power grid: rails, M5 straps, M8 and M9 mesh
# =============================================================================
# M6 and M7 carry no straps. The M5 to M8 via stacks sit on the middle track
# of each group of three free M6 and M7 tracks, which the reserved-track rule
# leaves between two reserved ones, so they never touch a reserved track.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Centre of the first free-group middle track at or above a bound, um
proc middle_track {layer_name low} {
    global block tech units
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set origins {}
    set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set i 0} {$i < $patterns} {incr i} {
        lassign [expr {$vertical ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}] origin count step
        lappend origins $origin
    }
    if {[llength $origins] != 3} {
        error "pdn: $layer_name has [llength $origins] track patterns, the reserved-track rule makes 3"
    }
    set middle [lindex [lsort -integer $origins] 1]
    set bound  [expr {round($low * $units)}]
    set k [expr {max(0, ($bound - $middle + $step - 1) / $step)}]
    return [expr {double($middle + $k * $step) / $units}]
}

set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Core grid
# =============================================================================
# Strap pairs keep their centres a multiple of four track pitches apart, so
# both nets of a pair land on middle tracks.
set m5_width   0.120
set m5_spacing 0.136
set m5_pitch   3.072
set m8_width   1.600
set m8_spacing 0.448
set m8_pitch   5.120
set m9_width   1.600
set m9_spacing 0.448
set m9_pitch   10.240

set m5_center [middle_track M7 [expr {$core_x + 0.6}]]
set m8_center [middle_track M6 [expr {$core_y + 1.2}]]
# pdngen measures a strap's offset to its centre line
set m5_offset [expr {$m5_center - $core_x}]
set m8_offset [expr {$m8_center - $core_y}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# At most two cut rows and columns keep the M6 and M7 landing pads within one
# free group of tracks. The cut pitch keeps V5 to V7 cuts 46 nm apart, since
# pdngen's default of 34 nm breaks the kit's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Memories
# =============================================================================
# Their supply pins are M4 bars across the whole macro, reached by the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# pdngen takes the reserved-track obstructions as blockages of the whole via
# stack and drops every M5 strap, although the one-cut pads clear them. The
# obstructions are lifted while the grid is built and put back after it, and
# check_reserved_tracks then proves that no pad touches one.
set lifted {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M6 M7}} {
        lappend lifted [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

pdngen

foreach entry $lifted {
    odb::dbObstruction_create $block {*}$entry
}
