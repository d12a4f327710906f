# =============================================================================
# eco_apply.tcl
# Netlist change of a functional ECO on the released layout
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (released final database),
# FLOW_CHANGE (change file)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_edit.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
source $::env(FLOW_BLOCK)/rules.tcl
set block [ord::get_db_block]

# =============================================================================
# Change
# =============================================================================
# Every record is checked against the released database before anything is
# edited, and the step stops with the full list of faults.
set change    [read_change $::env(FLOW_CHANGE)]
set faults    {}
set new_nets  [dict create]
set new_cells [dict create]
set pins      [dict create]
set reconnect {}
set remove    [dict create]

proc net_known {name} {
    return [expr {[dict exists $::new_nets $name] || [find_net_named $name] ne "NULL"}]
}

foreach record $change {
    set fields [lassign $record kind]
    switch $kind {
        net {
            lassign $fields name
            if {[find_net_named $name] ne "NULL" || [dict exists $new_nets $name]} {
                lappend faults "new net $name exists already"
            }
            dict set new_nets $name 1
        }
        cell {
            lassign $fields name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {[find_inst_named $name] ne "NULL" || [dict exists $new_cells $name]} {
                lappend faults "new cell $name exists already"
            }
            if {$master eq "NULL"} {
                lappend faults "cell $name: no master $master_name"
            }
            dict set new_cells $name $master
        }
        pin {
            lassign $fields name pin net_name
            set master [dict get $new_cells $name]
            if {$master ne "NULL" && [$master findMTerm $pin] eq "NULL"} {
                lappend faults "cell $name: [$master getName] has no pin $pin"
            }
            if {![net_known $net_name]} {
                lappend faults "cell $name pin $pin: no net $net_name"
            }
            dict set pins $name $pin $net_name
        }
        reconnect {
            lassign $fields name pin from to
            set inst [find_inst_named $name]
            if {$inst eq "NULL"} {
                lappend faults "reconnect: no instance $name"
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend faults "reconnect: $name has no pin $pin"
                continue
            }
            set now [$iterm getNet]
            set expected [find_net_named $from]
            if {$expected eq "NULL"} {
                lappend faults "reconnect $name/$pin: no net $from"
            } elseif {$now ne $expected} {
                lappend faults "reconnect $name/$pin: on [expr {$now eq "NULL" ? "no net" : [$now getName]}], not on $from"
            }
            if {![net_known $to]} {
                lappend faults "reconnect $name/$pin: no net $to"
            }
            lappend reconnect [list $iterm $from $to]
        }
        remove {
            lassign $fields name
            set inst [find_inst_named $name]
            if {$inst eq "NULL"} {
                lappend faults "remove: no instance $name"
            } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
                lappend faults "remove: $name is a [[$inst getMaster] getName], not a logic cell"
            } else {
                dict set remove [$inst getName] $inst
            }
        }
    }
}

# Every input of a new cell is driven
dict for {name master} $new_cells {
    if {$master eq "NULL"} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {![dict exists $pins $name [$mterm getName]]} {
            lappend faults "cell $name: input [$mterm getName] unconnected"
        }
    }
}
foreach item $reconnect {
    set owner [[lindex $item 0] getInst]
    if {[dict exists $remove [$owner getName]]} {
        lappend faults "[$owner getName] is both reconnected and removed"
    }
}
if {[llength $faults]} {
    error "eco_apply: [llength $faults] faults in $::env(FLOW_CHANGE):\n  [join $faults "\n  "]"
}

# =============================================================================
# Edits
# =============================================================================
set start   [placement_snapshot]
set changed [dict create]

dict for {name flag} $new_nets {
    dict set changed $name [odb::dbNet_create $block $name]
}

set created {}
dict for {name master} $new_cells {
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    if {![dict exists $pins $name]} continue
    dict for {pin net_name} [dict get $pins $name] {
        set net [find_net_named $net_name]
        [$inst findITerm $pin] connect $net
        dict set changed [$net getName] $net
    }
}

foreach item $reconnect {
    lassign $item iterm from to
    set old [$iterm getNet]
    set net [find_net_named $to]
    $iterm disconnect
    $iterm connect $net
    dict set changed [$old getName] $old
    dict set changed [$net getName] $net
}

dict for {name inst} $remove {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
}

# Nets left without a pin go, wires and all
set dead_nets {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend dead_nets $name
        odb::dbNet_destroy $net
        dict unset changed $name
    }
}

# One driver on every changed net that has loads
set faults {}
set unread {}
dict for {name net} $changed {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend faults "$name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "$name has $loads loads and no driver"
    } elseif {$loads == 0} {
        lappend unread $name
    }
}
if {[llength $faults]} {
    error "eco_apply: the change leaves [llength $faults] faulty nets:\n  [join $faults "\n  "]"
}
foreach name $unread {
    puts "eco_apply: note, $name drives no load after the change"
}

# =============================================================================
# Placement
# =============================================================================
set fill_removed [place_new_cells $created]

set moved {}
dict for {name held} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lindex $held 4] ne [$inst getPlacementStatus]} {
        lappend moved "$name is [$inst getPlacementStatus], was [lindex $held 4]"
    }
}
foreach name [moved_cells $start] {
    lappend moved "$name moved"
}
if {[llength $moved]} {
    error "eco_apply: [llength $moved] start cells changed place or status:\n  [join [lrange $moved 0 20] "\n  "]"
}

check_placement -verbose
global_connect
check_supplies

# =============================================================================
# Results
# =============================================================================
set channel [open $out/new_cells.txt w]
foreach inst $created {
    puts $channel [$inst getName]
}
close $channel
set channel [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
close $channel

set units [$block getDbUnitsPerMicron]
set channel [open $out/apply.rpt w]
puts $channel [format "%-28s %6d" "new nets" [dict size $new_nets]]
puts $channel [format "%-28s %6d" "new cells" [llength $created]]
puts $channel [format "%-28s %6d" "pins reconnected" [llength $reconnect]]
puts $channel [format "%-28s %6d" "cells removed" [dict size $remove]]
puts $channel [format "%-28s %6d" "nets left without pins" [llength $dead_nets]]
puts $channel [format "%-28s %6d" "changed nets" [dict size $changed]]
puts $channel [format "%-28s %6d" "fill and decap removed" $fill_removed]
puts $channel ""
puts $channel [format "%-24s %-28s %9s %9s %s" cell master x y orient]
foreach inst $created {
    lassign [$inst getLocation] x y
    puts $channel [format "%-24s %-28s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
}
close $channel
puts "eco_apply: [llength $created] cells and [dict size $new_nets] nets added, [llength $reconnect] pins\
    reconnected, [dict size $remove] cells removed, $fill_removed fill cells removed"

write_db $out/$design.odb
