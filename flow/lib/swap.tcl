# =============================================================================
# swap.tcl
# Threshold-voltage swaps on the repaired, routed block
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (ECO database after its reroute), FLOW_SPEF (its
# extracted parasitics)
#
# The ECO round routes every signal net again after its repair, and the new
# wires leave a few picoseconds of setup or hold unmet and some pins over the
# slew limit. A cell of another threshold-voltage flavour has the same
# layout, pins and width, so swapping it needs no placement or routing and
# the parasitics stay valid.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
set ::clock_tree_built 1
read_checked_sdc func
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# =============================================================================
# Flavours
# =============================================================================
# Slowest first. A swap keeps the cell's width, or it is not made.
set swap_flavours {R L SL}
set swap_rounds   8
set swap_paths    50
set swap_count    0

proc swap_master {inst step} {
    global swap_flavours
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return NULL
    }
    set index [expr {[lsearch -exact $swap_flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $swap_flavours]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $stem[lindex $swap_flavours $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        return NULL
    }
    return $other
}

# Cells that drive the data path of a timing path, in path order, each with
# the name of its output pin
proc path_cells {path_end} {
    set cells {}
    set seen {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || $inst in $seen} continue
        lappend seen $inst
        lappend cells [list $inst [get_full_name $pin]]
    }
    return $cells
}

# Pins are found again by name, since a swap rebuilds the cell's pins
proc pin_slack {name min_max} {
    return [get_property [sta::find_pin $name] slack_$min_max]
}

# One round: each failing endpoint's cells are swapped one step, in path
# order, while the endpoint gains and the other check keeps its slack
# through the cell. Setup swaps go faster and hold swaps slower.
proc swap_round {min_max} {
    global swap_paths swap_count
    set check [expr {$min_max eq "max" ? "min" : "max"}]
    set step  [expr {$min_max eq "max" ? 1 : -1}]
    set ends [find_timing_paths -path_delay $min_max -slack_max 0 \
        -group_path_count $swap_paths -endpoint_path_count 1]
    set targets {}
    foreach path_end $ends {
        lappend targets [list [get_full_name [$path_end pin]] [path_cells $path_end]]
    }
    set swapped 0
    foreach target $targets {
        lassign $target endpoint cells
        set slack [pin_slack $endpoint $min_max]
        foreach cell $cells {
            if {$slack >= 0} break
            lassign $cell inst output
            set other [swap_master $inst $step]
            if {$other eq "NULL"} continue
            set kept [expr {min(0.0, [pin_slack $output $check])}]
            set master [[$inst getMaster] getName]
            replace_cell [$inst getName] [$other getName]
            set gained [pin_slack $endpoint $min_max]
            if {$gained > $slack && [pin_slack $output $check] >= $kept} {
                set slack $gained
                incr swapped
                incr swap_count
            } else {
                replace_cell [$inst getName] $master
            }
        }
    }
    return [list [llength $targets] $swapped]
}

proc swap_mode {mode} {
    global swap_rounds
    read_checked_sdc $mode
    foreach min_max {max min} {
        for {set round 1} {$round <= $swap_rounds} {incr round} {
            lassign [swap_round $min_max] failing swapped
            puts "swap: $mode $min_max round $round, $failing failing endpoints, $swapped cells swapped"
            if {$failing == 0 || $swapped == 0} break
        }
    }
}

# Pins over the slew limit, as the timer lists them
proc slew_violators {} {
    global out
    set path $out/slew_violators.txt
    sta::redirect_file_begin $path
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] && $name ni $names} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

# A pin over the slew limit gets a faster driver, while the driver keeps its
# hold slack
proc slew_round {} {
    global swap_count
    set swapped 0
    set pins [slew_violators]
    foreach name $pins {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [$inst isFixed]} continue
        set other [swap_master $inst 1]
        if {$other eq "NULL"} continue
        set output [$inst getName]/[[$driver getMTerm] getName]
        set slew [get_property [sta::find_pin $name] slew_max]
        set kept [expr {min(0.0, [pin_slack $output min])}]
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] [$other getName]
        if {[get_property [sta::find_pin $name] slew_max] < $slew && [pin_slack $output min] >= $kept} {
            incr swapped
            incr swap_count
        } else {
            replace_cell [$inst getName] $master
        }
    }
    return [list [llength $pins] $swapped]
}

proc swap_slew {} {
    global swap_rounds
    read_checked_sdc func
    for {set round 1} {$round <= $swap_rounds} {incr round} {
        lassign [slew_round] failing swapped
        puts "swap: slew round $round, $failing pins over the limit, $swapped drivers swapped"
        if {$failing == 0 || $swapped == 0} break
    }
}

# =============================================================================
# Core clock skew
# =============================================================================
# The leaf drivers are SLVT cells placed by the clock script. On the first
# build of the mended RTL the core clock's late arrivals spread over 85.2 ps
# on the ECO round's wires, against the 80 ps of the specification, with the
# earliest sinks on a few leaf drivers of the counter banks and the header
# queue, 262 to 268 ps against 347 ps in the lanes. The leaf driver of every
# sink more than skew_target_ps ahead of the latest one is swapped to the
# next slower flavour, and the timing swaps below then mend what that costs.
# skew_target_ps leaves room for sign-off's own extraction.
set skew_target_ps 75.0
set skew_rounds    3

proc core_clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

proc swap_skew {} {
    global skew_target_ps skew_rounds swap_count
    read_checked_sdc func
    for {set round 1} {$round <= $skew_rounds} {incr round} {
        set arrivals [core_clock_arrivals]
        set latest [lindex $arrivals end 0]
        set drivers [dict create]
        foreach entry $arrivals {
            lassign $entry arrival name
            if {$latest - $arrival <= $skew_target_ps} break
            set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        set swapped 0
        dict for {name inst} $drivers {
            set other [swap_master $inst -1]
            if {$other eq "NULL"} continue
            replace_cell $name [$other getName]
            incr swapped
            incr swap_count
        }
        puts [format "swap: core clock round %d, sinks %.1f to %.1f ps, %d leaf drivers ahead by more than %.1f ps, %d swapped" \
            $round [lindex $arrivals 0 0] $latest [dict size $drivers] $skew_target_ps $swapped]
        if {$swapped == 0} break
    }
    set arrivals [core_clock_arrivals]
    puts [format "swap: core clock sinks %.1f to %.1f ps after the swaps, spread %.1f ps" \
        [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}

proc report_modes {prefix title} {
    foreach mode {func shift} {
        read_checked_sdc $mode
        write_report ${prefix}_$mode.rpt {
            say "Mode $mode, slow and fast corners, extracted parasitics, $title (ps)"
            report_worst_slack -max -digits 1
            report_tns -max -digits 1
            report_worst_slack -min -digits 1
            report_tns -min -digits 1
            report_checks -path_delay max -group_path_count 5 -format end
            report_checks -path_delay min -group_path_count 5 -format end
        }
    }
}

# =============================================================================
# Swaps
# =============================================================================
report_modes before "before the swaps"
swap_skew
swap_slew
swap_mode func
swap_mode shift
swap_mode func
puts "swap: $swap_count cells swapped in all"
report_modes timing "after the swaps"

global_connect
check_supplies
write_db $out/$design.odb
