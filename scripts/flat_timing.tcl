# ==============================================================================
# flat_timing.tcl   Setup and hold across both levels, one corner and mode
# ==============================================================================

source scripts/flat_load.tcl

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both; setup at the fast
# corner is printed for information.
proc judge_slack {side judged} {
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    set item "$side $::flat_mode $::flat_corner"
    set worst [worst_slack -$min_max]
    set total [total_negative_slack -$min_max]
    set violations [sta::endpoint_violation_count $min_max]
    # An infinite slack means that no path was constrained.
    if {![string is double -strict $worst] || ![string is double -strict $total] ||
        ![string is integer -strict $violations] || abs($worst) > 1e6} {
        fail_and_exit $item "no slack from the timer ($worst, $total, $violations)"
    }
    set detail [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints (limit: slack >= 0)" $worst $total $violations]
    if {$judged} {
        report_item $item [expr {$worst >= 0.0 && $violations == 0}] $detail
    } else {
        puts [format "INFO  %-28s %s" $item $detail]
    }

    set report $::check_dir/flat_${::flat_mode}_${::flat_corner}_$side.rpt
    report_checks -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance} -digits 1 > $report
    report_checks -path_delay $min_max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
        -slack_max 0 -format end -digits 1 >> $report
}

judge_slack setup [expr {$flat_corner eq "slow"}]
judge_slack hold 1

finish
