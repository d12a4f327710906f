# =============================================================================
# eco_markers.tcl
# Router checker markers that a functional ECO added
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (the released database that
# the change started from), FLOW_CHECK (folder of the final step, with its
# checker box and report)
#
# The checker runs on the start database over the final step's box, and
# every marker of the final database that the start does not have counts.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_edit.tcl

read_stage_db $::env(FLOW_INPUT) {SS}

set channel [open $::env(FLOW_CHECK)/check_box.txt]
set check_box [string trim [read $channel]]
close $channel
set final [checker_markers $::env(FLOW_CHECK)/drc_check.rpt]
set start {}
if {[llength $check_box]} {
    drt::check_drc -box $check_box -output_file $out/drc_start.rpt
    set start [checker_markers $out/drc_start.rpt]
}

set added {}
foreach marker $final {
    if {$marker ni $start} {
        lappend added $marker
    }
}
set channel [open $out/markers.rpt w]
puts $channel [format "%-28s %8d" "markers of the final" [llength $final]]
puts $channel [format "%-28s %8d" "markers of the start" [llength $start]]
puts $channel [format "%-28s %8d" "markers added" [llength $added]]
foreach marker $added {
    puts $channel "  $marker"
}
close $channel

if {[llength $added]} {
    error "eco_markers: the change added [llength $added] checker markers, see $out/markers.rpt"
}
puts "eco_markers: [llength $final] markers in the box, none added by the change"
