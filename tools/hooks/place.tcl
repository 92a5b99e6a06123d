# ==============================================================================
# place.tcl   laypnr settings for the placement stage
# ==============================================================================

# Resets stay as gates that the equivalence check can follow.
set_opt_config -keep_reset_gates 1
