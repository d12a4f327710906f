# =============================================================================
# synth.tcl
# Yosys synthesis of the flat block
# =============================================================================
# Run from the repository root: yosys -c flow/lib/synth.tcl
# Environment: FLOW_BLOCK (block settings folder), FLOW_OUT (stage folder)

yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# =============================================================================
# Libraries
# =============================================================================
# Logic views at SS, expanded into the stage folder for ABC
file mkdir $out/lib
set logic_libs {}
foreach flavour $synth_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    dict for {group date} $library_dates {
        if {$group eq "SEQ"} continue
        set name asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
        exec gzip -dc $lib_dir/$name.gz > $out/lib/$name
        lappend logic_libs $out/lib/$name
    }
}
set macro_libs {}
foreach macro $macro_masters {
    lappend macro_libs $lib_dir/$macro.lib
}

# Clock gates instantiated by the RTL come from the RVT register view
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set cell_libs [concat $logic_libs [list $synth_flop_lib $gate_lib] $macro_libs]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}

# =============================================================================
# Read and elaborate
# =============================================================================
set manifest [open design.json]
set text [read $manifest]
close $manifest
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [regsub -all {[",]} $listed " "]

read_slang --top $design -D SYNTHESIS {*}$sources
hierarchy -check -top $design

# =============================================================================
# Generic synthesis
# =============================================================================
# Yosys's synth command, step by step, without state machine recoding, and
# with an opt that never merges registers. Each register then keeps its RTL
# name and its own start state, as the comparison with the RTL needs: a Gray
# count's top bit and its binary twin, or a write pointer and a commit
# pointer that always move together, stay two registers.
proc opt_unmerged {args} {
    yosys opt_expr {*}$args
    yosys opt_merge -nomux -keepdc
    for {set pass 0} {$pass < 3} {incr pass} {
        yosys opt_muxtree
        yosys opt_reduce
        yosys opt_merge -keepdc
        yosys opt_dff
        yosys opt_clean
        yosys opt_expr {*}$args
    }
}

yosys proc
check
flatten
opt_expr
opt_clean
check
opt_unmerged
wreduce
peepopt
opt_clean
alumacc
share
opt_unmerged
# Registers ahead of an array's read port stay registers of their own
memory -nomap -nordff
opt_clean
opt_unmerged -full
memory_map
opt_unmerged -full

# Carry chains use a Kogge-Stone tree, and ABC maps the rest below
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt_unmerged
opt_clean -purge

# Registers keep the names of the RTL signals they drive
yosys rename -wire t:\$_*DFF*

# =============================================================================
# Flops
# =============================================================================
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt_unmerged

# =============================================================================
# Logic mapping
# =============================================================================
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
set ::env(TMPDIR) /tmp

# Saved for the unit map. A copy saved any earlier, ahead of flatten, changes
# the netlist, so the design is saved only here.
design -save unmapped
abc -D $synth_delay_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# =============================================================================
# Reports and netlist
# =============================================================================
set stat_args {}
foreach lib $cell_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $out/check.rpt check -assert -mapped
tee -q -o $out/stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

# =============================================================================
# Cell count
# =============================================================================
# Unit areas come from Liberty, since stat prints three digits only
set unit_area [dict create]
foreach lib $cell_libs {
    set view [open $lib]
    set cell ""
    while {[gets $view line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
            dict set unit_area $cell $area
            set cell ""
        }
    }
    close $view
}

set counts [dict create total 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set areas  [dict create total 0.0 macros 0.0 flops 0.0]
set stat [open $out/stat.rpt]
while {[gets $stat line] >= 0} {
    if {![regexp {^\s+(\d+)\s+[0-9][0-9.Ee+-]*\s+(\S+)\s*$} $line -> count cell]} continue
    if {![dict exists $unit_area $cell]} continue
    set area [expr {$count * [dict get $unit_area $cell]}]
    dict incr counts total $count
    dict set areas total [expr {[dict get $areas total] + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict incr counts $flavour $count
    }
    switch -glob -- $cell {
        BUF*  { dict incr counts buffers $count }
        TIE*  { dict incr counts ties $count }
        DFF* -
        SDF*  {
            dict incr counts flops $count
            dict set areas flops [expr {[dict get $areas flops] + $area}]
        }
        ICG*  { dict incr counts clock_gates $count }
    }
    if {$cell in $macro_masters} {
        dict incr counts macros $count
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    }
}
close $stat

set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set cell_area [expr {[dict get $areas total] - [dict get $areas macros]}]
set report [open $out/cells.rpt w]
puts $report [format "%-34s %10d" "cells"                          [dict get $counts total]]
puts $report [format "%-34s %10d" "cells without buffers and ties" $logic]
puts $report [format "%-34s %10d" "buffers"                        [dict get $counts buffers]]
puts $report [format "%-34s %10d" "ties"                           [dict get $counts ties]]
puts $report [format "%-34s %10d" "flops"                          [dict get $counts flops]]
puts $report [format "%-34s %10d" "clock gates"                    [dict get $counts clock_gates]]
puts $report [format "%-34s %10d" "macros"                         [dict get $counts macros]]
puts $report [format "%-34s %10d" "LVT cells"                      [dict get $counts L]]
puts $report [format "%-34s %10d" "RVT cells"                      [dict get $counts R]]
puts $report [format "%-34s %10d" "SLVT cells"                     [dict get $counts SL]]
puts $report [format "%-34s %10.1f" "standard cell area (um2)"     $cell_area]
puts $report [format "%-34s %10.1f" "flop area (um2)"              [dict get $areas flops]]
puts $report [format "%-34s %10.1f" "macro area (um2)"             [dict get $areas macros]]
puts $report [format "%-34s %10.1f" "total area (um2)"             [dict get $areas total]]
close $report

# =============================================================================
# Unit map input
# =============================================================================
# The flat design ahead of ABC still has its src attributes, and unit_map.py
# matches the mapped cells to it. It is written only after the netlist.
design -load unmapped
write_json $out/unmapped.json
