# =============================================================================
# read_views_block.tcl
# Block's own port timing from netlist and parasitics
# =============================================================================
# sta -no_init -no_splash -threads 1 -exit scripts/read_views_block.tcl
# Environment: VIEWS_DIR, VIEWS_CORNER (SS, TT or FF), VIEWS_OUT, PLATFORM_DIR

source flow/scatter_engine/setup.tcl
source [file dirname [info script]]/read_views_ports.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)

# =============================================================================
# Libraries
# =============================================================================
# As the flow reads them: every flavour and cell group at the corner, and
# the memories' typical view, which the constraints derate
foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    dict for {group date} $library_dates {
        set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}
        read_liberty [expr {$group eq "SEQ" ? "$lib.lib" : "$lib.lib.gz"}]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# =============================================================================
# Netlist, parasitics and constraints
# =============================================================================
# The parasitics go in before the constraints, because the port budgets are
# set from the mean clock arrival, which needs them.
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef

set ::clock_tree_built 1
read_sdc [dict get $timing_modes func]

# =============================================================================
# Readings
# =============================================================================
foreach {clock period} $clock_periods {
    puts [format "mean arrival %-9s %7.1f" $clock [mean_clock_arrival $clock]]
}

# The port budgets count from the register whose clock arrival lies nearest
# the mean, early or late as each check takes it
foreach chosen [array names ::clock_arrival::chosen] {
    lassign [split $chosen ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($chosen) vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late  [dict values [::clock_arrival::edges $vertex rise max]]
    if {[llength $early] != 1 || [llength $late] != 1} {
        error "no single rising arrival at the reference register $label"
    }
    puts [format "reference %-9s early %7.1f  late %7.1f  %s" $clock \
              [sta::time_sta_ui $early] [sta::time_sta_ui $late] $label]
}
check_setup -verbose
write_readings $out/block_$corner.txt
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay min -group_path_count 4 -format end

# =============================================================================
# Drivers without parasitics and cells without timing
# =============================================================================
# Each is written with its kind. A driver whose net has loads, or a cell
# without a Liberty view that has connections, is of no named kind, and the
# comparison step fails on it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $out/block_${corner}_unannotated.txt w]
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        puts $channel "unannotated $count"
        set listing 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        puts $channel "partially_unannotated $count"
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set pin [sta::get_port_pin $port]
        set what port
    } else {
        set pin [get_pins $name]
        set what [get_property [get_cells -of_objects $pin] ref_name]
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $channel [format "driver %-10s %-8s %s" [expr {$loads ? "loaded" : "no_load"}] $what $name]
}
set timed {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![dict exists $timed $master]} {
        dict set timed $master [expr {[get_lib_cells -quiet */$master] ne ""}]
    }
    if {[dict get $timed $master]} continue
    set connected [llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance]]]
    puts $channel [format "no_liberty %-10s %s %s" [expr {$connected ? "connected" : "unconnected"}] \
                       [get_property $instance ref_name] [get_full_name $instance]]
}
close $channel
