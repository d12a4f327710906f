# =============================================================================
# scan.tcl
# Scan flop replacement on the database
# =============================================================================
# Each flop becomes its scan twin with the same QN polarity, its scan enable on
# the scan enable port and its scan input tied low until the chains are
# stitched after placement. Synchronizer first stages stay plain flops.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable_port drives no net"
}

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin    [lindex $tie_low 1]

# =============================================================================
# Flops by master
# =============================================================================
# A synchronizer's first stage is a stage flop whose D input does not come
# from a stage flop of the same instance. Synthesis may put an inverter or
# buffer between two stages, so those are walked through.
proc input_source {iterm} {
    for {set step 0} {$step < 4} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set source NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set source [$candidate getInst]
            }
        }
        if {$source eq "NULL" || ![regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
            return $source
        }
        set iterm [$source findITerm A]
    }
    return NULL
}

proc synchronizer_first_stage {inst} {
    global scan_synchronizers
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $scan_synchronizers {
        if {![string match $pattern $name]} continue
        set prefix [string range $name 0 [string last . $name]]
        set source [input_source [$inst findITerm D]]
        if {$source eq "NULL"} {
            return 1
        }
        set source_name [string map {\\ ""} [$source getName]]
        return [expr {!([string first $prefix $source_name] == 0
                        && [string match $pattern $source_name]
                        && [string match DFF* [[$source getMaster] getName]])}]
    }
    return 0
}

set swapped  0
set excluded {}
set flops    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} $master -> kind flavour]} continue
    if {![dict exists $scan_twins $kind]} {
        error "scan: $master on [$inst getName] has no scan twin"
    }
    if {[synchronizer_first_stage $inst]} {
        lappend excluded [string map {\\ ""} [$inst getName]]
        continue
    }
    lappend flops [list $inst [dict get $scan_twins $kind]_ASAP7_75t_$flavour]
}

# =============================================================================
# Swap
# =============================================================================
# All scan inputs share one tie net, which the floorplan stage splits into
# ties placed beside their loads
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

set index 0
foreach entry $flops {
    lassign $entry old twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: no master $twin_name"
    }
    set name [$old getName]
    set new [odb::dbInst_create $block $twin scan_swap_$index]
    incr index
    foreach pin {CLK D QN} {
        set net [[$old findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $enable_net
    [$new findITerm SI] connect $tie_net

    odb::dbInst_destroy $old
    $new rename $name
    incr swapped
}

set report [open $out/scan.rpt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "flops kept off the chains" [llength $excluded]]
puts $report ""
puts $report "Synchronizer first stages kept as plain flops:"
foreach name [lsort $excluded] {
    puts $report "  $name"
}
close $report
puts "scan: $swapped flops swapped, [llength $excluded] kept off the chains"
