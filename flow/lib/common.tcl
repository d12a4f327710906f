# =============================================================================
# common.tcl
# Libraries, design loading and reports shared by stages
# =============================================================================

source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
file mkdir $out
set_thread_count $threads

# =============================================================================
# Views
# =============================================================================
proc read_views {corner_tags} {
    global tech_lef platform_dir lib_dir flavours macro_masters corners library_dates

    # The kit's views give output-pin timing groups (1212), and a few arcs
    # that differ between corners in cells the flow never uses (1111)
    suppress_message STA 1212
    suppress_message STA 1111

    read_lef $tech_lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }

    set names {}
    foreach tag $corner_tags {
        lappend names [lindex $corners [expr {[lsearch $corners $tag] - 1}]]
    }
    define_corners {*}$names

    foreach name $names tag $corner_tags {
        foreach flavour $flavours {
            set vt [dict get {L LVT R RVT SL SLVT} $flavour]
            dict for {group date} $library_dates {
                set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}
                read_liberty -corner $name [expr {$group eq "SEQ" ? "$lib.lib" : "$lib.lib.gz"}]
            }
        }
        # The memories have a single typical view, derated by the constraints
        foreach macro $macro_masters {
            read_liberty -corner $name $lib_dir/$macro.lib
        }
    }
}

proc read_stage_db {path corner_tags} {
    read_views $corner_tags
    read_db $path
}

# =============================================================================
# Constraints and parasitics
# =============================================================================
proc set_parasitics_model {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

# =============================================================================
# Reports
# =============================================================================
# Report text goes through the timer's report stream, which write_report
# sends to the file
proc say {text} {
    sta::report_line $text
}

proc write_report {name script} {
    global out
    set path $out/$name
    set channel [open $path w]
    close $channel
    uplevel 1 [list sta::redirect_file_begin $path]
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    if {$failed} {
        error "$name: $message"
    }
}

# =============================================================================
# Repair
# =============================================================================
# SLVT is held back from buffering and sizing for slew and load, and given to
# setup repair only, where it buys the most per cell. The scan enable is
# freed meanwhile, because the repair leaves a net held constant unbuffered,
# and in shift mode it switches.
proc repair_electrical {} {
    global repair_slew_margin repair_cap_margin scan_enable_port
    set slvt [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use $slvt
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set_case_analysis 0 [get_ports $scan_enable_port]
    unset_dont_use $slvt
    dont_use_cells
}
