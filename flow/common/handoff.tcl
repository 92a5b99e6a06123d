# ==============================================================================
# handoff.tcl   Level abstract, netlist and one corner's timing view
# ==============================================================================

source flow/common/level.tcl
set level  $::env(VIEW_LEVEL)
set design [dict get $level_design $level]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The view SDC is the functional one without set_driving_cell,
# whose slow-library driver would be counted into every arc.
set view_corner $::env(VIEW_CORNER)
load_level $level $view_corner
open_stage 6_final
source $rc_script
set ::clock_tree_built 1
read_sdc $build_dir/${design}_view.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the final stage's SPEF of this
# database serves every corner.
read_spef $build_dir/$design.spef

write_timing_model -library_name ${design}_$view_corner -cell_name $design \
    $build_dir/${design}_$view_corner.lib

# Mean clock latency of the slice's registers from its clock pin, with their
# count, which the top needs to place the whole block's mean
if {$level eq "slice"} {
    set report [open $build_dir/${design}_${view_corner}_clock.txt w]
    puts $report [format "sinks %d" [clock_sink_count core_clk]]
    puts $report [format "mean %.2f" [mean_clock_arrival core_clk]]
    close $report
}

# Abstract and netlist, the same at every corner
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    write_verilog $build_dir/$design.v
}
