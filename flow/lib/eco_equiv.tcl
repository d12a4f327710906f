# =============================================================================
# eco_equiv.tcl
# Whole-block equivalence of the changed database
# =============================================================================
# Run from the repository root after eco_change.py: yosys -c flow/lib/eco_equiv.tcl
# Environment: FLOW_BLOCK (block settings folder), FLOW_OUT (stage folder
# holding eco_gold.v and eco_gate.v)
#
# Registers pair by instance name, so that every register's next state, every
# clock gate enable, every macro input and every output port is proved from
# equal register states. Points that a single cycle does not settle are
# tried again over three cycles and then by induction.

yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)

# =============================================================================
# Cell models
# =============================================================================
foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    dict for {group date} $library_dates {
        set lib $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}
        read_liberty -ignore_miss_func [expr {$group eq "SEQ" ? "$lib.lib" : "$lib.lib.gz"}]
    }
}

# =============================================================================
# Views
# =============================================================================
read_verilog $out/eco_gold.v
read_verilog $out/eco_gate.v
hierarchy -check
flatten gold gate
opt_clean gold gate

# =============================================================================
# Proof
# =============================================================================
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_simple -seq 3
equiv_induct -seq 1
tee -o $out/eco_equiv.rpt equiv_status
equiv_status -assert
