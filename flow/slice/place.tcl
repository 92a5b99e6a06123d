# ==============================================================================
# place.tcl   Scan swap, placement, repair and timing
# ==============================================================================

source flow/common/level.tcl
source flow/common/scan.tcl
start_stage slice 2_power slow

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops $scan_swap scan_en
global_connect

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets its own buffer, scan_en too, since the flow has
# freed it from case analysis.
run_hook place
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set place_density 0.60
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Four chains of at most 2,000 flops, all on core_clk, stitched by location.
stitch_scan_chains 4 10.0 2000 BUFx2_ASAP7_75t_L $report_dir/scan_chains.txt
global_connect

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

save_stage 3_place
