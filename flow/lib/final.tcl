# =============================================================================
# final.tcl
# Fill, netlist and DEF for streaming
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (ECO database)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}

# Each flavour's implant needs fillers of its own flavour
set fillers {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_supplies

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
