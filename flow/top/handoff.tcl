# ============================================================================
# handoff.tcl  Top views: LEF, one corner's Liberty, netlist, SPEF
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The view SDC is the functional one without
# set_driving_cell, whose slow-library driver would be counted into every arc.
set load_corner $::env(VIEW_CORNER)
source flow/top/views.tcl
source flow/common/stage.tcl
open_stage 6_final
source $rc_script
set ::clock_tree_built 1
read_sdc $build_dir/ahq_view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

write_timing_model -library_name ahq_$load_corner -cell_name ahq $build_dir/ahq_$load_corner.lib

# Abstract, netlist, parasitics and constraints as timed
if {$load_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/ahq.lef
    write_verilog $build_dir/ahq.v
    write_spef $build_dir/ahq.spef
    write_sdc $build_dir/ahq.sdc
}
