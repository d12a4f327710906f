# =============================================================================
# unit_map.tcl
# RTL unit of every synthesized cell
# =============================================================================
# Run from the repository root after synth.tcl: yosys -c flow/lib/unit_map.tcl
# Environment: FLOW_BLOCK (block settings folder), FLOW_OUT (stage folder)

yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)

# =============================================================================
# Instance tree
# =============================================================================
# read_slang flattens unless told otherwise, and a copy saved inside the
# synthesis run changes the netlist, so the tree is elaborated again here.
# Only the instances are kept.
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macro_masters {
    read_liberty -lib $lib_dir/$macro.lib
}

set manifest [open design.json]
set text [read $manifest]
close $manifest
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [regsub -all {[",]} $listed " "]

read_slang --keep-hierarchy --top $design -D SYNTHESIS {*}$sources
hierarchy -check -top $design
yosys proc
delete {t:$*}
write_json $out/hierarchy.json

# =============================================================================
# Map
# =============================================================================
set logic_libs [glob $out/lib/*.lib]
puts [exec python3 [file join [file dirname [info script]] unit_map.py] \
    $out/hierarchy.json $out/unmapped.json $out/$design.v $out/units.map {*}$logic_libs 2>@1]
