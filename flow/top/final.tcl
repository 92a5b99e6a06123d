# ============================================================================
# final.tcl  Timing ECO on the routed top and final database
# ============================================================================

source flow/common/level.tcl

start_stage top 5_route {slow fast}
read_sdc_after_tree top
set_routing_layers -signal M2-M7 -clock M6-M7

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extraction $build_dir/ahq.spef
neighbour_input_setup
flat_input_hold
lassign [timing_misses] setup hold slews loads
puts [format "final: routed setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $setup $hold $slews $loads]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A round on the routed database, run only where extraction shows a miss:
# fillers out, repair on extracted parasitics, legalize, route again what the
# edits touched, fillers back. With the inputs timed against the neighbours'
# edge and the flat reference, dispatch_ready has only a few ps between its
# setup and its hold, so hold is repaired without a margin.
set rounds 0
while {($setup < 0 || $hold < 0 || $slews > 0 || $loads > 0) && $rounds < 2} {
    incr rounds
    remove_fillers
    global_route -start_incremental
    if {$slews > 0 || $loads > 0} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -hold -hold_margin 0
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/final_drc.rpt -droute_end_iter 64
    filler_placement $filler_cells
    global_connect
    read_extraction $build_dir/ahq.spef
    lassign [timing_misses] setup hold slews loads
    puts [format "final: ECO round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
        $rounds $setup $hold $slews $loads]
}
check_placement -verbose
save_stage 6_final

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
source flow/top/clock_report.tcl
clock_tap_report $report_dir/htree_taps_routed.rpt
report_clock_skew
report_clock_latency -include_internal_latency -corner slow -digits 1
report_clock_latency -include_internal_latency -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set drc_report [expr {$rounds > 0 ? "$report_dir/final_drc.rpt" : "$report_dir/route_drc.rpt"}]
set violations [router_violations $drc_report]
puts [format "final: %d ECO rounds, %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $rounds $violations $setup $hold $slews $loads]
if {$violations > 0 || $setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
    error "final: the top has router violations, negative slack or limits over"
}
