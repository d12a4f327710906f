# =============================================================================
# bad_settings.tcl
# Block settings with floorplan faults for the check
# =============================================================================
# FLOW_SETTINGS=tests/cases/floorplan/bad_settings.tcl makes the floorplan
# check read these in place of the block's own settings.

source flow/scatter_engine/setup.tcl

# =============================================================================
# Faults
# =============================================================================
set core_width          204.120
set macro_channel       6.0
set signal_layers       M2-M9
set scan_synchronizers {u_core_reset_sync.stage*}
