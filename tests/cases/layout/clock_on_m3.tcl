# =============================================================================
# clock_on_m3.tcl
# Routed database with one clock trunk net on M3
# =============================================================================
# LAYOUT_DB=routed.odb DAMAGED_DB=bad.odb [CLOCK_NET=name] \
#     openroad -no_init -no_splash -threads 4 -exit tests/cases/layout/clock_on_m3.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Net to move
# =============================================================================
# CLOCK_NET names it. Otherwise the first routed net of the tree that drives
# only buffers is taken.
set victim NULL
if {[info exists ::env(CLOCK_NET)]} {
    set victim [$block findNet $::env(CLOCK_NET)]
}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] && $victim eq "NULL"} {
    set pending [lassign $pending net]
    set loads {}
    set upper 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads $iterm
        if {![repeater [$iterm getInst]]} {
            set upper 0
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$upper && [llength $loads] && [$net getWire] ne "NULL"} {
        set victim $net
    }
}
if {$victim eq "NULL"} {
    error "clock_on_m3: no routed core_clk net above the leaf level"
}

# =============================================================================
# Rewire it on M3, driver to each load
# =============================================================================
set driver {}
foreach bterm [$victim getBTerms] {
    set driver [centre [[lindex [$bterm getBPins] 0] getBBox]]
}
foreach iterm [$victim getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [centre [$iterm getBBox]]
    }
}
lassign $driver x0 y0
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set m3 [$tech findLayer M3]
set loads 0
foreach iterm [$victim getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    lassign [centre [$iterm getBBox]] x1 y1
    $encoder newPath $m3 ROUTED
    $encoder addPoint $x0 $y0
    if {$y1 != $y0} {
        $encoder addPoint $x0 $y1
    }
    if {$x1 != $x0} {
        $encoder addPoint $x1 $y1
    }
}
$encoder end
puts "damage: [$victim getName] rewired on M3 from its driver to $loads loads"

write_db $::env(DAMAGED_DB)
