# ==============================================================================
# mode_sdc.tcl   One mode's constraints as timed on the final layout
# ==============================================================================

source flow/common/level.tcl
set level  $::env(VIEW_LEVEL)
set mode   $::env(VIEW_MODE)
set design [dict get $level_design $level]

load_level $level slow
open_stage 6_final
source $rc_script
read_spef $build_dir/$design.spef

# The SDC counts port delays from the registers' mean clock arrival through
# the sign-off helper. Read on the routed layout and written back, the file
# names the reference register pin itself and needs no helper.
set ::clock_tree_built 1
read_sdc [level_sdc $level $mode]
set_propagated_clock [all_clocks]
write_sdc $build_dir/${design}_$mode.sdc
