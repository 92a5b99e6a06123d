# ==============================================================================
# top_cts.tcl   laypnr settings for the top's clock tree stage
# ==============================================================================

# The tree builder spends skew on data paths unless a limit bounds it, and
# that would undo the matching of the spine's local trees to the slices.
lappend tree_options -max_skew 30
