# ==============================================================================
# cts.tcl   Slice clock tree and timing repair
# ==============================================================================

source flow/common/level.tcl

# Hold is repaired at the fast corner as well as the slow one.
start_stage slice 3_place {slow fast}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# 19, so the estimate is set to M5.
set_wire_rc -clock -layer M5
run_hook cts
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which only exists
# now that the tree is built, so the SDC is read again.
read_sdc_after_tree slice

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.rpt
report_design_area

save_stage 4_cts
