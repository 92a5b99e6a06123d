# ==============================================================================
# route.tcl   Slice global and detailed routing
# ==============================================================================

# Hold is repaired at the fast corner as well as the slow one.
set load_corners {slow fast}
source flow/common/load.tcl
source flow/common/stage.tcl
open_stage 4_cts
read_timing_setup constraints/ahq_slice_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/ahq_slice_func.sdc
free_scan_enable
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
run_hook route
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
save_stage 5_route
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_hold.rpt
report_design_area

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Slack and electrical limits on extracted wires are the next stage's work.
set drc_file [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts [format "route: %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $violations [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {$violations > 0} {
    error "route: the router left violations"
}
