# ==============================================================================
# eco.tcl   Slice repair on extracted wires after routing
# ==============================================================================

source flow/common/level.tcl

# Hold is repaired at the fast corner as well as the slow one.
start_stage slice 5_route {slow fast}
read_sdc_after_tree slice
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair rounds on extracted parasitics
# ------------------------------------------------------------------------------
# The global-route estimate priced a few long nets of small drivers below
# their extracted load, so slews and hold are checked again on real wires.
# Nets on a new, moved or resized cell lose their wires, so the router
# connects them to the new pins. A round that reroutes a net round a macro
# can leave a new slew miss, so a further round runs while extraction shows
# one, up to three in all.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc eco_round {round} {
    global block build_dir report_dir filler_cells
    remove_fillers
    set before [cell_states]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -hold -hold_margin 5
    detailed_placement

    set changed 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $changed cells new, moved or resized, [dict size $nets] nets to route again"
    global_route -end_incremental

    file delete -force $report_dir/eco_drc.rpt
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64
    filler_placement $filler_cells
    global_connect
    read_extraction $build_dir/ahq_slice.spef
}

read_extraction $build_dir/ahq_slice.spef
set round 0
while {$round == 0 || (($setup < 0 || $hold < 0 || $slews > 0 || $loads > 0) && $round < 3)} {
    incr round
    eco_round $round
    lassign [timing_misses] setup hold slews loads
    puts [format "eco: after round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
        $round $setup $hold $slews $loads]
}
check_placement -verbose
# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
save_stage 6_final
read_extraction $build_dir/ahq_slice.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_electrical.rpt
report_design_area

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set violations [router_violations $report_dir/eco_drc.rpt]
lassign [timing_misses] setup hold slews loads
puts [format "final: %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    $violations $setup $hold $slews $loads]
if {$violations > 0 || $setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
    error "final: the slice has violations, negative slack or limits over"
}
