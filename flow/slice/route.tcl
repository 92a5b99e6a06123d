# ==============================================================================
# route.tcl   Slice global and detailed routing
# ==============================================================================

source flow/common/level.tcl

# Hold is repaired at the fast corner as well as the slow one.
start_stage slice 4_cts {slow fast}
read_sdc_after_tree slice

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
read_extraction $build_dir/5_route.spef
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
set violations [router_violations $report_dir/route_drc.rpt]
lassign [timing_misses] setup hold slews loads
puts [format "route: %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $violations $setup $hold $slews $loads]
if {$violations > 0} {
    error "route: the router left violations"
}
