# ============================================================================
# tap_report.tcl  Tap and port-register arrivals of the routed top
# ============================================================================

# One corner a session, so that no corner's latency leaks into the other's.
source flow/common/level.tcl
load_level top [list $::env(TAP_CORNER)]
open_stage 6_final
read_timing_setup constraints/ahq_func.sdc
set ::clock_tree_built 1
read_sdc constraints/ahq_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/ahq.spef

source flow/top/clock_report.tcl
clock_corner_report $report_dir/tap_report_$::env(TAP_CORNER).txt $::env(TAP_CORNER)
