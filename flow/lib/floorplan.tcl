# =============================================================================
# floorplan.tcl
# Floorplan stage: die, macros, pins, scan, taps, rules, grid
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_NETLIST

source [file dirname [info script]]/common.tcl

read_views {SS}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# =============================================================================
# Die and rows
# =============================================================================
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# =============================================================================
# Macros and pins
# =============================================================================
source $::env(FLOW_BLOCK)/floorplan.tcl

# =============================================================================
# Scan flops
# =============================================================================
source [file dirname [info script]]/scan.tcl

# =============================================================================
# Keep-outs and taps
# =============================================================================
# Rows stop one halo short of every macro, so no cell sits in the keep-out
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Rules and power grid
# =============================================================================
source $::env(FLOW_BLOCK)/rules.tcl
source [file dirname [info script]]/pdn.tcl

# =============================================================================
# Checks
# =============================================================================
source [file dirname [info script]]/checks.tcl
check_macros
check_supplies grid
check_reserved_tracks

# =============================================================================
# Ties
# =============================================================================
# One tie for each load, put beside it and legalized by global placement.
# They come after the grid check, which would take them for cells off the
# rails.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
global_connect
check_supplies

write_report floorplan.rpt {
    report_design_area
    report_floorplan_summary
}

write_db $out/$design.odb
