# =============================================================================
# cts.tcl
# Clock trunk and tree, timing repair after the tree, legalization
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (placed database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

read_stage_db $::env(FLOW_INPUT) {SS FF}
source $::env(FLOW_BLOCK)/rules.tcl
read_checked_sdc func
set_parasitics_model
dont_use_cells
estimate_parasitics -placement

# =============================================================================
# Trunk
# =============================================================================
source $::env(FLOW_BLOCK)/clock.tcl
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Tree
# =============================================================================
# No non-default rule: the upper nets already keep to M6 and M7, which have
# lost a quarter of their tracks, and double spacing there stalled the global
# router.
# Trees only from the clock roots, whose sinks are the leaf drivers'
# stand-ins. The other options stay at their defaults, each for a reason:
# -balance_levels evens out clock gates and inverters inside the tree, and
# the builder sees none; -sink_clustering_levels adds clustering levels above
# the first, and the H-tree above one level of cluster buffers already gives
# every leaf driver the same depth; -distance_between_buffers fixes the
# buffer spacing, where the characterised segments give fewer levels; and
# -num_static_layers fixes the top levels' split, where the sinks lie mostly
# east of the root and the adaptive split follows them.
set_wire_rc -clock -layers $trunk_layers
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
    -clk_nets $clock_roots -sink_clustering_enable -sink_clustering_size $tree_size \
    -sink_clustering_max_diameter [expr {round($tree_span)}] -repair_clock_nets -apply_ndr none
hang_leaf_drivers
level_leaf_drivers
report_leaf_levels
split_leaf_nets
mark_upper_clock_nets
source [file dirname [info script]]/scan_restitch.tcl
detailed_placement
write_db $out/tree.odb

# Port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc func
estimate_parasitics -placement
write_report tree.rpt {
    say "Slow and fast corners, placement parasitics, before repair (ps)"
    report_clock_min_period
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# =============================================================================
# Port nets
# =============================================================================
# A hold repair at an input port would buffer the port's own net, whose only
# load is the dont_touch port buffer, and stops on it (RSZ-3009). Those nets
# are held as they are, and hold is repaired behind the port buffers.
set held_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set buffered [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
            set buffered 0
        }
    }
    if {$buffered} {
        $net setDoNotTouch 1
        incr held_port_nets
    }
}
puts "cts: $held_port_nets input port nets held as they are"

# =============================================================================
# Setup repair
# =============================================================================
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Hold repair, both modes
# =============================================================================
# Shift mode is repaired with the scan flops' SE pins held and the clock gates
# free (see read_checked_sdc), which times the chain and the functional paths
# together at the shift clocks. Hold checks do not depend on the period, so
# this covers both modes' hold for every register.
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 30 \
    -max_utilization $repair_max_utilization
detailed_placement
read_checked_sdc shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 30 \
    -max_utilization $repair_max_utilization
detailed_placement
read_checked_sdc func
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization
detailed_placement

check_placement -verbose
global_connect
check_supplies

write_db $out/$design.odb
estimate_parasitics -placement
report_stage
