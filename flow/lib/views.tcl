# =============================================================================
# views.tcl
# Abstract LEF, netlist, parasitics and constraints for integration
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (final database)

source [file dirname [info script]]/common.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
set ::clock_tree_built 1
read_sdc [dict get $timing_modes func]

write_verilog $out/$design.v

# =============================================================================
# Abstract
# =============================================================================
# The abstract writer covers M6 and M7 whole, which would close the reserved
# tracks to the top level. Those two layers are obstructed instead by one
# strip between each pair of reserved tracks, a wire spacing short of them.
write_abstract_lef $out/$design.lef.full

set units [[ord::get_db_block] getDbUnitsPerMicron]
set die   [[ord::get_db_block] getDieArea]
set strips {}
foreach layer_name {M6 M7} {
    set layer   [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set edges   {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        lappend edges [expr {$layer_name eq "M6" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    }
    if {[llength $edges] == 0} {
        error "views: no reserved tracks on $layer_name"
    }
    set high [expr {$layer_name eq "M6" ? [$die yMax] : [$die xMax]}]
    set from 0
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge low top
        set to [expr {$low - $spacing}]
        if {$to > $from} {
            lappend strips [list $layer_name $from $to]
        }
        set from [expr {$top + $spacing}]
    }
    if {$high > $from} {
        lappend strips [list $layer_name $from $high]
    }
}

set source [open $out/$design.lef.full]
set lines [split [read $source] "\n"]
close $source
set abstract [open $out/$design.lef w]
set in_obstruction 0
set skipping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        set skipping [expr {$layer_name in {M6 M7}}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        foreach layer_name {M6 M7} {
            puts $abstract "    LAYER $layer_name ;"
            foreach strip $strips {
                lassign $strip name from to
                if {$name ne $layer_name} continue
                set a [expr {double($from) / $units}]
                set b [expr {double($to) / $units}]
                set w [expr {double([$die xMax]) / $units}]
                set h [expr {double([$die yMax]) / $units}]
                if {$name eq "M6"} {
                    puts $abstract [format "     RECT 0 %.3f %.3f %.3f ;" $a $w $b]
                } else {
                    puts $abstract [format "     RECT %.3f 0 %.3f %.3f ;" $a $b $h]
                }
            }
        }
        set in_obstruction 0
        set skipping 0
    }
    if {!$skipping} {
        puts $abstract $line
    }
}
close $abstract
file delete $out/$design.lef.full

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
write_sdc -no_timestamp $out/$design.sdc

# =============================================================================
# Picture
# =============================================================================
source [file dirname [info script]]/report.tcl
save_pictures
