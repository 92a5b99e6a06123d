# ==============================================================================
# neighbour_timing.tcl   Core-clock ports against the neighbours' clock
# ==============================================================================

source scripts/flat_load.tcl

# The neighbours' clock arrives 640 ps after the clk pin at SS (Bytownite-AHQ
# specification, section 7.3). At FF it moves with the block's own insertion.
set clock_name        core_clk
set neighbour_slow    640.0
set slow_mean_file    $check_dir/neighbour_${flat_mode}_slow_mean.txt

# ------------------------------------------------------------------------------
# Mean insertion
# ------------------------------------------------------------------------------
# Flop and SRAM clock pins of the clock, clock gates left out, at the arrival
# midway between early and late, as the clock check takes them.
set sink_pins [clock_sinks $clock_name]
set times [lmap pin [dict values $sink_pins] { lindex [arrival $pin] 0 }]
if {![llength $times] || "" in $times} {
    fail_and_exit "insertion $session" "[dict size $sink_pins] clock pins of $clock_name, some without an arrival"
}
set mean_insertion [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

# The slow session of a mode writes its mean, and the fast session of the same
# mode scales the neighbours' arrival by it, so make runs slow first.
if {$flat_corner eq "slow"} {
    set neighbour $neighbour_slow
    set mean_file [open $slow_mean_file w]
    puts $mean_file $mean_insertion
    close $mean_file
} else {
    if {![file isfile $slow_mean_file]} {
        fail_and_exit "neighbour clock $session" "no mean insertion at SS in $slow_mean_file"
    }
    set mean_file [open $slow_mean_file]
    set slow_mean [string trim [read $mean_file]]
    close $mean_file
    if {![string is double -strict $slow_mean] || $slow_mean <= 0} {
        fail_and_exit "neighbour clock $session" "unreadable mean insertion at SS: $slow_mean"
    }
    set neighbour [expr {$neighbour_slow * $mean_insertion / $slow_mean}]
}
puts [format "INFO  %-28s %.1f ps after clk, block mean insertion %.1f ps over %d pins" \
    "neighbour clock $session" $neighbour $mean_insertion [llength $times]]

# ------------------------------------------------------------------------------
# Ports and their clock
# ------------------------------------------------------------------------------
# A port belongs to the clock of the registers that it meets. Clock, reset and
# scan-enable ports meet no neighbour and are left out.
set excluded {clk apb_pclk rst_n apb_presetn scan_en}
set core_cells {}
foreach cell [all_registers -clock $clock_name -cells] {
    dict set core_cells [get_full_name $cell] 1
}

proc meets_core {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        if {![get_property $pin is_port] &&
            [dict exists $::core_cells [get_full_name [get_cells -of_objects $pin]]]} {
            return 1
        }
    }
    return 0
}

# Budgets of the specification, section 7.3, and of the shift constraints
if {$flat_mode eq "shift"} {
    set budgets {* 4000.0}
} else {
    set budgets {ingress* 340.0 ray_* 340.0 commit* 380.0 dispatch_* 425.0 result* 425.0}
}

proc budget_of {name} {
    foreach {pattern budget} $::budgets {
        if {[string match $pattern $name]} {
            return $budget
        }
    }
    return {}
}

set ports {}
set unbudgeted {}
set scan_skipped 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $excluded || ![meets_core $port]} {
        continue
    }
    set budget [budget_of $name]
    if {$budget ne ""} {
        dict set ports $name [list $port $budget]
    } elseif {[string match scan_* $name]} {
        incr scan_skipped
    } else {
        lappend unbudgeted $name
    }
}
report_item "ports $session" [expr {[dict size $ports] > 0 && ![llength $unbudgeted]}] \
    "[dict size $ports] core-clock ports with a budget, [llength $unbudgeted] without[expr {[llength $unbudgeted] ? ": [lrange $unbudgeted 0 4]" : ""}]"
if {$scan_skipped} {
    puts [format "INFO  %-28s %d scan ports meet no neighbour in this mode" "ports $session" $scan_skipped]
}

# ------------------------------------------------------------------------------
# Delays against the neighbours' edge
# ------------------------------------------------------------------------------
# The delays are given against the clock's ideal edge at the clk pin, moved by
# the neighbours' arrival. The SDC's uncertainties and derates then apply as
# they stand, and no reference pin of the block is involved.
dict for {name entry} $ports {
    lassign $entry port budget
    if {[get_property $port direction] eq "input"} {
        unset_input_delay $port
        set_input_delay -clock $clock_name -max [expr {$neighbour + $budget}] $port
        set_input_delay -clock $clock_name -min $neighbour $port
    } else {
        unset_output_delay $port
        set_output_delay -clock $clock_name -max [expr {$budget - $neighbour}] $port
        set_output_delay -clock $clock_name -min [expr {-$neighbour}] $port
    }
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------
set report_file $check_dir/neighbour_${flat_mode}_${flat_corner}.rpt
set paths_file  $check_dir/neighbour_${flat_mode}_${flat_corner}_paths.rpt
file delete -force $paths_file
set report [open $report_file w]
puts $report [format "Core-clock ports against a neighbour edge at %.1f ps (%s)" $neighbour $session]
puts $report ""
puts $report [format "%-24s %-6s %8s %10s %10s" port dir budget setup hold]
set failing {setup {} hold {}}
set worst {setup {} hold {}}
foreach name [lsort -dictionary [dict keys $ports]] {
    lassign [dict get $ports $name] port budget
    set slacks {}
    foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack unconstrained
            dict lappend failing $side $name
        } else {
            if {$slack < 0} {
                dict lappend failing $side $name
            }
            set current [dict get $worst $side]
            if {$current eq "" || $slack < [lindex $current 0]} {
                dict set worst $side [list $slack $name]
            }
        }
        lappend slacks $slack
    }
    puts $report [format "%-24s %-6s %8.1f %10s %10s" $name [get_property $port direction] $budget \
        {*}[lmap slack $slacks { expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack} }]]
}
close $report

foreach side {setup hold} {
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    set misses [dict get $failing $side]
    lassign [dict get $worst $side] slack name
    set detail [format "worst %s ps at %s, %d of %d ports failing (limit: slack >= 0)" \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $name [llength $misses] [dict size $ports]]
    if {[llength $misses]} {
        append detail ", first: [join [lrange $misses 0 3]]"
    }
    report_item "neighbour $side $session" [expr {![llength $misses] && $slack ne ""}] $detail
    foreach direction {input output} {
        set group [lmap {name entry} $ports {
            expr {[get_property [lindex $entry 0] direction] eq $direction ? [lindex $entry 0] : [continue]} }]
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        report_checks -path_delay $min_max $ends $group -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -digits 1 >> $paths_file
    }
}

finish
