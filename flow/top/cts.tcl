# ============================================================================
# cts.tcl  H-tree, local clock trees and timing repair of the top
# ============================================================================

source flow/common/level.tcl

# Hold is repaired at the fast corner as well as the slow one.
start_stage top 3_place {slow fast}

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# The tree runs on M6 and M7, so its estimate takes M6 rather than the
# platform's clock wire. Clock nets that reach no register or macro clock pin
# are held to M6 and M7 by the routing layers.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/top/htree.tcl

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Trees are built only on the listed nets, so the H-tree stays as placed.
# Every clock gate that drives more than a few registers gets a tree of its
# own first, so that the local trees then see the delay behind each gate and
# balance the gated registers against the rest.
set gated_nets {}
foreach inst [$htree_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] > 5} {
            lappend gated_nets [$gated getName]
        }
    }
}
lappend gated_nets [[[$htree_block findBTerm apb_pclk] getNet] getName]
set local_names [lmap net [concat [dict values $local_nets] [dict values $head_nets]] { $net getName }]
puts "cts: [llength $gated_nets] gated and APB nets, local trees on $local_names"

# The stage's hook may add the router's own options to tree_options.
set tree_options {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
                  -sink_clustering_size 24 -sink_clustering_max_diameter 40}
run_hook top_cts
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets $local_names {*}$tree_options
set_propagated_clock [all_clocks]

htree_hang_srams
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Matching and common delay
# ----------------------------------------------------------------------------
# The slice's view gives the delay of its own tree from the clock pin at the
# sharpest edge, within a few ps of the mean over its registers and macros,
# whose latest lie about 12 ps later. Every local tree but the port trees is
# matched to that mean. The common delay then moves every register as late
# as the latest stays at 650 ps in this estimate. The estimate gives the
# tree's wires M6's capacitance, 17.6 fF per 100 um, where the routed M7 nets
# at the minimum width extract at about 14 fF, so routing brought the taps
# about 20 ps and the latest register 20 to 28 ps earlier than estimated
# (K16, K17). One delay stage is about 25 ps in the estimate: four stages put
# the routed latest at 626.9 ps, and a fifth, some 20 ps more, would pass the
# 640 ps limit. The port trees are matched last so that their latest register
# ends with the latest of the others, because the neighbours' edge at 640 ps
# is later than every register.
set view_file [open $::env(SLICE_LIB_SLOW)]
set view_text [read $view_file]
close $view_file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} \
        $view_text -> slice_tree]} {
    error "cts: no max_clock_tree_path for the clock pin in $::env(SLICE_LIB_SLOW)"
}
puts "cts: slice tree $slice_tree ps from the slice view"
set port_nets [dict create south [dict get $local_nets south] north [dict get $head_nets north]]
htree_match [dict remove $local_nets south] [expr {[htree_tap_mean] + $slice_tree}]
htree_common_delay 650.0 $slice_tree 12.0
htree_match [dict remove $head_nets north] [expr {[htree_tap_mean] + $slice_tree}]
htree_match $port_nets [expr {[htree_tap_mean] + $latest_offset}] htree_latest
htree_write_report $report_dir/htree_taps.rpt $slice_tree
report_clock_latency -include_internal_latency -corner slow -digits 1
report_clock_latency -include_internal_latency -corner fast -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which only exists
# now that the tree is built, so the SDC is read again.
read_sdc_after_tree top

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area

save_stage 4_cts
