# ==============================================================================
# abstract.tcl   Slice LEF abstract and one corner's timing view
# ==============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The view SDC is the functional one without set_driving_cell,
# whose slow-library driver would be counted into every arc.
set load_corner $::env(VIEW_CORNER)
source flow/common/load.tcl
source flow/common/stage.tcl
open_stage 6_final
source $rc_script
set ::clock_tree_built 1
read_sdc $build_dir/ahq_slice_view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

write_timing_model -library_name ahq_slice_$load_corner -cell_name ahq_slice \
    $build_dir/ahq_slice_$load_corner.lib

# Netlist and parasitics for flat timing and the equivalence check
if {$load_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/ahq_slice.lef
    write_verilog $build_dir/ahq_slice.v
    write_spef $build_dir/ahq_slice.spef
}
