# ==============================================================================
# eco.tcl   laypnr settings for the repairs of an ECO
# ==============================================================================

# The new cells are few against the block, so area is cheap next to period,
# and every end that can be closed is closed, not only the worst.
set_opt_config -area_per_period 20 -close_reachable 1
