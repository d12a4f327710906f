# =============================================================================
# constraints.tcl
# One mode's constraints read and checked on a database
# =============================================================================
# Environment: FLOW_BLOCK, FLOW_OUT, FLOW_INPUT (database), FLOW_MODE

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_stage_db $::env(FLOW_INPUT) {SS}
read_checked_sdc $::env(FLOW_MODE)
