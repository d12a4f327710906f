# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# =============================================================================
# Sourced after common.tcl, on a placed database whose scan flops still have
# tied scan inputs. Writes scan_chains.rpt to the stage folder.
#
# Each chain is shifted through QN, so every link inverts. A chain of odd
# length ends on an inverter and one of even length on a buffer, so a bit
# taken from scan_in[i] reaches scan_out[i] uninverted after as many shift
# clocks as the chain has flops.
# The end cells are put at their chain's last flop and are legalized by the
# placement that follows.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Chains by clock, in port order
set scan_chain_clocks {core_clk 14 host_clk 2}
set scan_end_cells    {even BUFx2_ASAP7_75t_R odd INVx2_ASAP7_75t_R}

# =============================================================================
# Netlist queries
# =============================================================================
proc scan_signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_net_sinks {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc scan_is_tie {inst} {
    regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]
}

proc scan_is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        return 0
    }
    return [expr {[llength [scan_signal_pins $inst in]] == 1 && [llength [scan_signal_pins $inst out]] == 1}]
}

proc scan_name {object} {
    string map {\\ ""} [$object getName]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes a tie cell's net once nothing reads it any more, with its tie
proc scan_drop_tie_net {net} {
    if {$net eq "NULL" || [scan_net_sinks $net] > 0} {
        return
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![scan_is_tie [$driver getInst]]} {
        return
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr ::scan_ties_removed
}

# =============================================================================
# Clock of each scan flop
# =============================================================================
# The clock pin is traced back through repeaters and clock gates to a port.
# Every gate is an ICG, which passes the rising edge, so a chain needs a
# lockup latch only where an inverter turns the edge over. No such flop is
# expected, so one stops the script.
proc scan_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [scan_name $inst]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            error "scan_stitch: [scan_name $flop] is clocked on the falling edge through [scan_name $inst]"
        } elseif {[scan_is_repeater $inst]} {
            set net [[lindex [scan_signal_pins $inst in] 0] getNet]
        } else {
            error "scan_stitch: clock of [scan_name $flop] comes from [scan_name $inst] ($master)"
        }
    }
    error "scan_stitch: clock of [scan_name $flop] reaches no port"
}

set flops_by_clock [dict create]
foreach clock [dict keys $scan_chain_clocks] {
    dict set flops_by_clock $clock {}
}
set gate_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF[HL]x} $master]} continue
    if {[string match SDFL* $master]} {
        error "scan_stitch: [scan_name $inst] is a falling-edge scan flop"
    }
    lassign [scan_clock $inst] clock gate
    if {![dict exists $flops_by_clock $clock]} {
        error "scan_stitch: [scan_name $inst] is clocked by $clock, which has no chains"
    }
    lassign [scan_center $inst] x y
    dict lappend flops_by_clock $clock [list $x $y [scan_name $inst] $inst]
    dict set gate_of $inst $gate
}

# =============================================================================
# Order
# =============================================================================
# A clock's flops are cut by x into strips of equal count, one a chain, west
# to east. Each strip is walked as a serpentine of an even number of columns,
# up the first and down the next, so that a chain starts and ends at the
# south side of its strip, where the scan pins are. The column width is the
# one that gives the shortest links for a uniform spread, sqrt(3 / density).
proc scan_serpentine {flops} {
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set west  [tcl::mathfunc::min {*}$xs]
    set east  [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set width  [expr {max($east - $west, 1)}]
    set height [expr {max($north - $south, 1)}]

    set density [expr {[llength $flops] / (double($width) * $height)}]
    set columns [expr {max(2, 2 * round($width * sqrt($density / 3.0) / 2.0))}]
    set column_width [expr {double($width) / $columns}]

    set by_column [dict create]
    foreach flop $flops {
        set column [expr {min($columns - 1, int(([lindex $flop 0] - $west) / $column_width))}]
        dict lappend by_column $column $flop
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $by_column $column]} continue
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        set sorted [lsort -index 2 [dict get $by_column $column]]
        foreach flop [lsort -integer -index 1 $direction $sorted] {
            lappend order [lindex $flop 3]
        }
    }
    return [list $order $columns]
}

set chains {}
dict for {clock count} $scan_chain_clocks {
    set flops [dict get $flops_by_clock $clock]
    set total [llength $flops]
    if {$total < $count} {
        error "scan_stitch: $total scan flops on $clock for $count chains"
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set start 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set length [expr {$total / $count + ($strip < $total % $count)}]
        lassign [scan_serpentine [lrange $flops $start [expr {$start + $length - 1}]]] order columns
        lappend chains [list $clock $order $columns]
        incr start $length
    }
}

# =============================================================================
# Stitch
# =============================================================================
# Old scan inputs are tie nets, and the RTL's scan outputs are tied low
# through one or more repeaters. Both are removed with their ties, so each
# scan output keeps a single driver.
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_untie_output {net} {
    set removed {}
    set driver [scan_net_driver $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[scan_is_tie $inst]} {
            lappend removed $inst
            break
        }
        if {![scan_is_repeater $inst]} {
            error "scan_stitch: [scan_name $net] is driven by [scan_name $inst], not by a tie"
        }
        set input [[lindex [scan_signal_pins $inst in] 0] getNet]
        if {$input eq "NULL" || [scan_net_sinks $input] != 1} {
            error "scan_stitch: [scan_name $net] is driven through a net with other loads, not by its own tie"
        }
        lappend removed $inst
        set driver [scan_net_driver $input]
    }
    if {$driver eq "NULL"} {
        error "scan_stitch: [scan_name $net] has no tie to replace"
    }
    foreach inst $removed {
        set inner [lmap iterm [scan_signal_pins $inst out] { $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach inner_net $inner {
            if {$inner_net ne $net && [llength [$inner_net getITerms]] == 0} {
                odb::dbNet_destroy $inner_net
            }
        }
    }
    return [llength $removed]
}

proc scan_output_net {flop} {
    set block [ord::get_db_block]
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[scan_name $flop]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_link {flop net} {
    set iterm [$flop findITerm SI]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    scan_drop_tie_net $old
}

set ::scan_ties_removed 0
set output_cells_removed 0
set report_rows {}
set index 0
foreach chain $chains {
    lassign $chain clock order columns
    set in_name  "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"

    set net [scan_port_net $in_name]
    if {[scan_net_sinks $net] > 0} {
        error "scan_stitch: $in_name already drives [scan_net_sinks $net] pins"
    }
    set wire 0
    set longest 0
    set gate_changes 0
    set previous ""
    foreach flop $order {
        scan_link $flop $net
        lassign [scan_center $flop] x y
        if {$previous ne ""} {
            lassign [scan_center $previous] px py
            set link [expr {abs($x - $px) + abs($y - $py)}]
            incr wire $link
            set longest [expr {max($longest, $link)}]
            if {[dict get $gate_of $flop] ne [dict get $gate_of $previous]} {
                incr gate_changes
            }
        }
        set net [scan_output_net $flop]
        set previous $flop
    }

    # Chain end
    set length [llength $order]
    set parity [expr {$length % 2 ? "odd" : "even"}]
    set port_net [scan_port_net $out_name]
    incr output_cells_removed [scan_untie_output $port_net]
    set end_master [$db findMaster [dict get $scan_end_cells $parity]]
    set end [odb::dbInst_create $block $end_master "scan_chain_${index}_out"]
    [lindex [scan_signal_pins $end in] 0] connect $net
    [lindex [scan_signal_pins $end out] 0] connect $port_net
    set last_box [$previous getBBox]
    $end setLocation [$last_box xMin] [$last_box yMin]
    $end setPlacementStatus PLACED

    lappend report_rows [list $index $clock $length $columns $gate_changes \
        [expr {$wire / double($dbu)}] [expr {$longest / double($dbu)}] [[$end getMaster] getName] \
        [scan_name [lindex $order 0]] [scan_name $previous]]
    incr index
}

# New cells take the supply connections stored with the grid
global_connect

# =============================================================================
# Report
# =============================================================================
set report [open $::out/scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %7s  %12s  %9s  %10s  %-18s  %-s" \
    chain clock length columns gate_changes wire_um longest_um end_cell "first flop / last flop"]
set total_wire 0.0
set total_length 0
foreach row $report_rows {
    lassign $row index clock length columns gate_changes wire longest end first last
    puts $report [format "%-5d  %-8s  %6d  %7d  %12d  %9.1f  %10.1f  %-18s  %s / %s" \
        $index $clock $length $columns $gate_changes $wire $longest $end $first $last]
    set total_wire [expr {$total_wire + $wire}]
    incr total_length $length
}
puts $report ""
puts $report [format "%-28s %8d" "scan flops on chains" $total_length]
puts $report [format "%-28s %8.1f" "link wire, um (Manhattan)" $total_wire]
puts $report [format "%-28s %8d" "scan input ties removed" $::scan_ties_removed]
puts $report [format "%-28s %8d" "scan output cells removed" $output_cells_removed]
puts $report [format "%-28s %8d" "lockup latches" 0]
close $report
puts "scan_stitch: [llength $report_rows] chains, $total_length flops, $::scan_ties_removed ties removed"
