# =============================================================================
# clock_buffer_delayed.tcl
# Clock tree database with one leaf buffer slowed down
# =============================================================================
# LAYOUT_DB=cts.odb DAMAGED_DB=bad.odb \
#     openroad -no_init -no_splash -threads 4 -exit tests/cases/layout/clock_buffer_delayed.tcl
# The core_clk buffer that drives the most register clock pins becomes the
# kit's slowest hold buffer, which delays every register behind it.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc clock_pins {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

set pending [list [[$block findBTerm core_clk] getNet]]
set best NULL
set most 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend pending [$output getNet]
        set count [clock_pins [$output getNet]]
        if {$count > $most} {
            set best $inst
            set most $count
        }
    }
}
if {$best eq "NULL"} {
    error "clock_buffer_delayed: no core_clk buffer drives a register"
}
set slow [$db findMaster HB4xp67_ASAP7_75t_R]
set old [[$best getMaster] getName]
$best swapMaster $slow
puts "damage: [$best getName] ($old, $most register clock pins) is now [$slow getName]"

write_db $::env(DAMAGED_DB)
