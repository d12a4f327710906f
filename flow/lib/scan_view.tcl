# =============================================================================
# scan_view.tcl
# Scan chain description traced from the final database
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (final database)

source [file dirname [info script]]/common.tcl

# Only connectivity is read, so the database goes in without the Liberty views
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set scan_chain_count 16

# =============================================================================
# Cell kinds
# =============================================================================
proc view_name {object} {
    string map {\\ ""} [$object getName]
}

proc view_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return other
    }
    foreach {kind pattern} {
        buffer    {^(BUF|HB|CKBUF)}
        inverter  {^(INV|CKINV)}
        scan_flop {^SDFHx}
        gate      {^ICGx}
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc view_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Repeaters are checked for one input and one output, so that a cell that
# merely shares a name prefix cannot pass as one
proc view_repeater_output {inst} {
    set inputs  [view_pins $inst INPUT]
    set outputs [view_pins $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "scan_view: [view_name $inst] ([[$inst getMaster] getName]) is not a single-input repeater"
    }
    return [lindex $outputs 0]
}

proc view_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    if {[llength $drivers] != 1} {
        error "scan_view: net [view_name $net] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# =============================================================================
# Forward trace
# =============================================================================
# From a net, the fanout is followed through buffers and inverters to the
# scan inputs and scan output ports that it reaches, each with the number of
# inversions on the way. A flop's QN also feeds its function, so other loads
# are passed over there. From a scan_in port nothing but the chain may load
# the path, which the strict flag enforces.
proc view_reach {start strict} {
    set ends {}
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen $net]} {
            error "scan_view: net [view_name $net] is reached twice from [view_name $start]"
        }
        dict set seen $net 1
        view_driver $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $inversions]
            } elseif {$strict} {
                error "scan_view: [view_name $start] reaches the output port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            set kind [view_kind $inst]
            if {$kind eq "scan_flop" && [$mterm getName] eq "SI"} {
                lappend ends [list flop $inst $inversions]
            } elseif {$kind in {buffer inverter}} {
                set next [[view_repeater_output $inst] getNet]
                if {$next eq "NULL"} {
                    if {$strict} {
                        error "scan_view: [view_name $start] ends on the unconnected output of [view_name $inst]"
                    }
                    continue
                }
                lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
            } elseif {$strict} {
                error "scan_view: [view_name $start] reaches pin [$mterm getName] of [view_name $inst] ([[$inst getMaster] getName])"
            }
        }
    }
    return $ends
}

# =============================================================================
# Clock trace
# =============================================================================
# Every clock gate is an ICG, which passes the rising edge. An inverter on
# the way would clock the flop on the port's falling edge, and the chain
# would then need a lockup latch that the flow never inserts, so it stops the
# script.
set clock_of_net [dict create]

proc view_clock {flop} {
    global clock_of_net
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_view: [view_name $flop] has no clock"
    }
    set path {}
    set inversions 0
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $clock_of_net $net]} {
            lassign [dict get $clock_of_net $net] port known
            incr inversions $known
            break
        }
        lappend path [list $net $inversions]
        lassign [view_driver $net] driver_kind driver
        if {$driver_kind eq "port"} {
            set port [$driver getName]
            break
        }
        set inst [$driver getInst]
        set kind [view_kind $inst]
        if {$kind eq "gate" && [[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {$kind in {buffer inverter}} {
            view_repeater_output $inst
            set net [[lindex [view_pins $inst INPUT] 0] getNet]
            incr inversions [expr {$kind eq "inverter"}]
        } else {
            error "scan_view: clock of [view_name $flop] comes from [view_name $inst] ([[$inst getMaster] getName])"
        }
        if {$net eq "NULL"} {
            error "scan_view: clock of [view_name $flop] stops at [view_name $inst]"
        }
    }
    if {$port eq ""} {
        error "scan_view: clock of [view_name $flop] reaches no port"
    }
    foreach step $path {
        lassign $step step_net before
        dict set clock_of_net $step_net [list $port [expr {$inversions - $before}]]
    }
    if {$inversions % 2} {
        error "scan_view: [view_name $flop] is clocked on the falling edge of $port"
    }
    return $port
}

# =============================================================================
# Chains
# =============================================================================
# Polarity counts the inversions from the scan_in port: at a flop up to its
# SI pin, at the chain's end up to the scan_out port
set on_chain [dict create]
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_name  "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_view: no net on $in_name"
    }

    set net [$bterm getNet]
    set strict 1
    set polarity 0
    set flops {}
    set clock ""
    set after $in_name
    while {1} {
        set ends [view_reach $net $strict]
        if {[llength $ends] == 0} {
            error "scan_view: chain $index ends after $after without reaching $out_name"
        }
        if {[llength $ends] > 1} {
            set names [lmap end $ends { expr {[lindex $end 0] eq "flop" ? [view_name [lindex $end 1]] : [lindex $end 1]} }]
            error "scan_view: chain $index branches after $after to [join $names {, }]"
        }
        lassign [lindex $ends 0] kind target inversions
        set polarity [expr {($polarity + $inversions) % 2}]
        if {$kind eq "port"} {
            if {$target ne $out_name} {
                error "scan_view: chain $index ends at $target, not $out_name"
            }
            break
        }

        set name [view_name $target]
        if {[dict exists $on_chain $name]} {
            error "scan_view: chain $index reaches $name, already on chain [dict get $on_chain $name]"
        }
        dict set on_chain $name $index
        set flop_clock [view_clock $target]
        if {$clock eq ""} {
            set clock $flop_clock
        } elseif {$flop_clock ne $clock} {
            error "scan_view: chain $index has $name on $flop_clock among flops on $clock"
        }
        lappend flops [list $name $polarity]

        # QN inverts
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_view: chain $index ends at the unconnected QN of $name"
        }
        set polarity [expr {1 - $polarity}]
        set strict 0
        set after $name
    }
    if {[llength $flops] == 0} {
        error "scan_view: chain $index has no flops"
    }
    lappend chains [list $index $in_name $out_name $clock $polarity $flops]
}

# Full scan, so a scan flop off the chains is a fault of the stitch
set stray 0
foreach inst [$block getInsts] {
    if {[view_kind $inst] eq "scan_flop" && ![dict exists $on_chain [view_name $inst]]} {
        puts "scan_view: [view_name $inst] is on no chain"
        incr stray
    }
}
if {$stray} {
    error "scan_view: $stray scan flops are on no chain"
}

# =============================================================================
# Description
# =============================================================================
# Written under a temporary name and renamed, so that a failed run leaves no
# partial file
set database $::env(FLOW_INPUT)
set digest [lindex [exec sha256sum $database] 0]
set path $out/[$block getName].scan
set file [open $path.part w]
puts $file "# [$block getName].scan"
puts $file "# Generated by flow/lib/scan_view.tcl from $database"
puts $file "# Database SHA-256 $digest"
puts $file "#"
puts $file "# Chains shift on the rising edge of their clock port with scan_enable at 1."
puts $file "# Position 0 is the flop nearest scan_in. A polarity is the number of"
puts $file "# inversions, modulo 2, from the scan_in port along the chain. At a flop it is"
puts $file "# counted to the SI pin, so polarity 0 means that the bit the flop stores (the"
puts $file "# complement of its QN) equals the bit shifted in at scan_in, and 1 that it is"
puts $file "# its complement. At a chain it is counted to the scan_out port, so it is the"
puts $file "# value that scan_out shows once the chain is flushed with 0 at scan_in."
puts $file "# Instance names are as in the netlist, without Verilog escapes."
puts $file "#"
puts $file [format "# %-5s  %5s  %-12s  %-12s  %-8s  %6s  %8s" "" chain scan_in scan_out clock length polarity]
set total 0
foreach chain $chains {
    lassign $chain index in_name out_name clock polarity flops
    puts $file [format "%-7s  %5d  %-12s  %-12s  %-8s  %6d  %8d" chain $index $in_name $out_name $clock [llength $flops] $polarity]
    incr total [llength $flops]
}
puts $file "#"
puts $file [format "# %-5s  %5s  %8s  %8s  %s" "" chain position polarity instance]
foreach chain $chains {
    lassign $chain index in_name out_name clock polarity flops
    set position 0
    foreach flop $flops {
        lassign $flop name flop_polarity
        puts $file [format "%-7s  %5d  %8d  %8d  %s" flop $index $position $flop_polarity $name]
        incr position
    }
}
close $file
file rename -force $path.part $path

foreach chain $chains {
    lassign $chain index in_name out_name clock polarity flops
    puts [format "scan_view: chain %2d  %-12s  %-12s  %-8s  length %4d  polarity %d" \
        $index $in_name $out_name $clock [llength $flops] $polarity]
}
puts "scan_view: [llength $chains] chains, $total flops, written to $path"
