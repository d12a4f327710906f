# =============================================================================
# eco.tcl
# scatter_engine changes on the routed database
# =============================================================================
# Sourced by the final stage on the routed database before fill. No change
# is open, so the database passes through unchanged.
