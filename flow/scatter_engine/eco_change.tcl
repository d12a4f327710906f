# =============================================================================
# eco_change.tcl
# scatter_engine settings of the functional ECO stages
# =============================================================================

# Long-pin rule of the incremental routes
# Nets that join a scan flop's SE bar within this reach of a changed net's
# pins lose their wires too. An empty reach takes every such net of the
# block, as the reroute stage does (537 nets on release 1.2's layout).
set eco_long_pin_reach_um 20.0

# Repair
# Hold keeps the ECO round's 5 ps, for the reason given in setup.tcl.
set eco_hold_margin_ps     5.0
set eco_setup_margin_ps    0.0
set eco_swap_rounds        8
set eco_swap_paths         50
