# =============================================================================
# eco_netlist.tcl
# Netlist of a routed database as JSON
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database)
#
# Supply pins and special nets are left out. Names are the database's own, as
# getName returns them, so that the change derived from this netlist can be
# applied by name to the same database.

source [file dirname [info script]]/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc net_name {net} {
    if {$net eq "NULL" || [$net isSpecial]} {
        return null
    }
    return [json_string [$net getName]]
}

set path $out/$design.netlist.json
set channel [open $path w]
puts $channel "\{\"block\": [json_string [$block getName]],"
puts $channel " \"database\": [json_string [file normalize $::env(FLOW_INPUT)]],"

# =============================================================================
# Ports
# =============================================================================
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend lines "  \{\"name\": [json_string [$bterm getName]], \"direction\": \"[$bterm getIoType]\",\
\"net\": [net_name [$bterm getNet]]\}"
}
puts $channel " \"ports\": \["
puts $channel [join $lines ",\n"]
puts $channel " \],"
puts "eco_netlist: [llength $lines] ports"

# =============================================================================
# Clock nets
# =============================================================================
set lines {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    lappend lines "  [json_string [$net getName]]"
}
puts $channel " \"clock_nets\": \["
puts $channel [join $lines ",\n"]
puts $channel " \],"
puts "eco_netlist: [llength $lines] clock nets"

# =============================================================================
# Instances
# =============================================================================
set lines {}
set pin_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins "\{\"pin\": [json_string [$mterm getName]], \"direction\": \"[$mterm getIoType]\",\
\"net\": [net_name [$iterm getNet]]\}"
        incr pin_count
    }
    lappend lines "  \{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
\"type\": \"[$master getType]\", \"status\": \"[$inst getPlacementStatus]\",\
\"pins\": \[[join $pins {, }]\]\}"
}
puts $channel " \"instances\": \["
puts $channel [join $lines ",\n"]
puts $channel " \]\}"
close $channel
puts "eco_netlist: [llength $lines] instances, $pin_count signal pins, written to $path"
