# =============================================================================
# eco_prove.tcl
# Proof of the changed compare points
# =============================================================================
# Run by eco_change.py after each derivation, with FLOW_BLOCK and FLOW_OUT
# (the folder holding eco_cut_gold.v and eco_cut_gate.v)
#
# Both views are cut at registers, macros and clock gates, with the same
# input names, so the miter compares every changed point from equal states.
# A failing proof prints the inputs of its counterexample.

yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)

# =============================================================================
# Cell models
# =============================================================================
foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    dict for {group date} $library_dates {
        if {$group eq "SEQ"} continue
        read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
}

# =============================================================================
# Miter
# =============================================================================
read_verilog $out/eco_cut_gold.v
read_verilog $out/eco_cut_gate.v
hierarchy -check
flatten gold gate
opt_clean gold gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt_clean

sat -prove trigger 0 -show-inputs -show-outputs miter
