# ============================================================================
# route.tcl  Global and detailed routing of the top
# ============================================================================

source flow/common/level.tcl

# Hold is repaired at the fast corner as well as the slow one.
start_stage top 4_cts {slow fast}
read_sdc_after_tree top

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M8 and M9 carry power alone. Clock nets that reach no register or macro
# clock pin, the H-tree among them, stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
run_hook route
global_route -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/groute_hold.rpt
set groute_setup [worst_slack -max]
set groute_hold  [worst_slack -min]
puts [format "groute: setup %.1f ps, hold %.1f ps" $groute_setup $groute_hold]
write_db $build_dir/5_groute.odb

# Repair on the routed database takes only small misses, so a global route
# that is far from closing stops here, before the detailed route.
if {$groute_setup < -30.0 || $groute_hold < -15.0} {
    error "route: setup or hold far from met at global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 5_route

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_extraction $build_dir/5_route.spef
report_clock_skew
report_clock_latency -include_internal_latency -corner slow -digits 1
report_clock_latency -include_internal_latency -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
report_design_area

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Router violations stop the flow here. Timing and limits that are still
# over go on to the final stage, which repairs them on the routed database.
set violations [router_violations $report_dir/route_drc.rpt]
lassign [timing_misses] setup hold slews loads
puts [format "route: %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $violations $setup $hold $slews $loads]
if {$violations > 0} {
    error "route: the routed top has router violations"
}
