# =============================================================================
# report_paths.tcl
# Worst paths of the final layout by group
# =============================================================================
# openroad -no_init -no_splash -threads 4 -exit scripts/report_paths.tcl
# PATHS_MODE (func or shift), PATHS_CORNER (SS, TT or FF), PATHS_SPEF (that
# corner's extracted parasitics), PATHS_OUT (report folder) and PATHS_DB
# (default: the final stage's database)

if {[catch {

    # =========================================================================
    # Inputs
    # =========================================================================
    cd [file normalize [file join [file dirname [info script]] ..]]

    foreach name {PATHS_MODE PATHS_CORNER PATHS_SPEF PATHS_OUT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set mode   $::env(PATHS_MODE)
    set corner $::env(PATHS_CORNER)
    set spef   $::env(PATHS_SPEF)
    set database build/scatter_engine/final/scatter_engine.odb
    if {[info exists ::env(PATHS_DB)]} {
        set database $::env(PATHS_DB)
    }
    foreach file [list $database $spef] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    set ::env(FLOW_BLOCK) flow/scatter_engine
    set ::env(FLOW_OUT)   $::env(PATHS_OUT)
    if {![info exists ::env(FLOW_THREADS)]} {
        set ::env(FLOW_THREADS) 4
    }
    source flow/lib/common.tcl
    source flow/lib/checks.tcl

    if {![dict exists $timing_modes $mode]} {
        error "PATHS_MODE $mode is none of [dict keys $timing_modes]"
    }
    if {$corner ni {SS TT FF}} {
        error "PATHS_CORNER $corner is none of SS TT FF"
    }

    # =========================================================================
    # Design
    # =========================================================================
    read_stage_db $database [list $corner]

    # The port delays are taken at the register nearest the mean clock
    # arrival, so the parasitics are read ahead of the constraints. They are
    # read again after them, because the arrival query fixes each net's
    # reduced load model before the output loads are set.
    read_spef $spef
    set ::clock_tree_built 1
    read_checked_sdc $mode
    read_spef $spef
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # =========================================================================
    # Reports
    # =========================================================================
    set fields {slew cap fanout input_pins}
    set found {}

    # The worst path among those that the arguments select is reported again
    # from its own start to its own end, so that one path is shown and not
    # one per path group.
    proc report_worst {title side args} {
        global fields found
        say ""
        say [string repeat = 79]
        say $title
        say [string repeat = 79]
        set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
        if {![llength $ends]} {
            say "No constrained path"
            lappend found [list $title none]
            return
        }
        set end [lindex $ends 0]
        lappend found [list $title [format %.2f [get_property $end slack]]]
        report_checks -path_delay $side -format full_clock_expanded -fields $fields -digits 1 \
            -from [get_property $end startpoint] -to [get_property $end endpoint]
    }

    proc ports_matching {ports patterns} {
        set matching {}
        foreach port $ports {
            foreach pattern $patterns {
                if {[string match $pattern [get_full_name $port]]} {
                    lappend matching $port
                    break
                }
            }
        }
        return $matching
    }

    write_report paths_${mode}_$corner.rpt {
        say "Mode $mode, corner $corner, [file tail $spef] (ps, fF)"

        report_worst "Worst setup path" max
        report_worst "Worst hold path" min

        # Port groups
        if {$mode eq "func"} {
            set port_groups {
                host           {host_cmd_* host_event_*}
                counter_events {counter_event_*}
                acks           {ack_*}
                transmit       {tx0_* tx1_*}
            }
            dict for {group patterns} $port_groups {
                set inputs  [ports_matching [all_inputs] $patterns]
                set outputs [ports_matching [all_outputs] $patterns]
                if {![llength $inputs] || ![llength $outputs]} {
                    error "ports $patterns lack inputs or outputs"
                }
                foreach {side check} {max setup min hold} {
                    report_worst "Ports $group in, worst $check" $side -from $inputs
                    report_worst "Ports $group out, worst $check" $side -to $outputs
                }
            }

            # Counter add and forward loop
            set registers {}
            foreach cell [all_registers -cells] {
                dict set registers [get_full_name $cell] 1
            }
            set banks {}
            foreach cell [get_cells {u_counter_unit.gen_bank*.u_bank.sum_forward* u_counter_unit.gen_bank*.u_bank.sum_word*}] {
                set name [get_full_name $cell]
                if {[dict exists $registers $name] && [regexp {gen_bank\[(\d+)\]} $name -> bank]} {
                    dict lappend banks $bank $cell
                }
            }
            if {![dict size $banks]} {
                error "no sum or forward registers found in the counter banks"
            }
            foreach bank [lsort -integer [dict keys $banks]] {
                set cells [dict get $banks $bank]
                say ""
                say "Counter bank $bank: [llength $cells] sum and forward registers"
                report_worst "Counter bank $bank add and forward loop, worst setup" max -from $cells -to $cells
            }
        }

        say ""
        say [string repeat = 79]
        say "Worst endpoints"
        say [string repeat = 79]
        report_checks -path_delay max -sort_by_slack -group_path_count 12 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -format end -digits 2
        report_checks -path_delay min -sort_by_slack -group_path_count 12 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -format end -digits 2
    }

    write_report paths_${mode}_${corner}_summary.rpt {
        say "Mode $mode, corner $corner, [file tail $database], [file tail $spef] (ps)"
        say [format "%-56s %10.2f" "Worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        say [format "%-56s %10.2f" "Worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        foreach item $found {
            say [format "%-56s %10s" {*}$item]
        }
    }

} message]} {
    puts "Error: $message"
    exit 1
}
