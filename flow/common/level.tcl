# ==============================================================================
# level.tcl   Stage start, extraction and verdict of either level
# ==============================================================================

source flow/common/stage.tcl

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The top's views hold the slice's LEF and timing views besides the kit's.
set level_design {slice ahq_slice top ahq}
set level_views  {slice flow/common/load.tcl top flow/top/views.tcl}

proc level_sdc {level mode} {
    return constraints/[dict get $::level_design $level]_$mode.sdc
}

# ------------------------------------------------------------------------------
# Stage start
# ------------------------------------------------------------------------------
# The kit's views for the given corners, and at the top the slice's as well.
proc load_level {level corners} {
    set ::load_corners $corners
    uplevel #0 [list source [dict get $::level_views $level]]
}

# Opens the previous stage with the functional constraints. A script given as
# before_sdc runs after the database is open and before the constraints are
# read, for changes that make instances which the constraints must see.
proc start_stage {level previous corners {before_sdc {}}} {
    load_level $level $corners
    open_stage $previous
    uplevel #0 $before_sdc
    read_timing_setup [level_sdc $level func]
    free_scan_enable
    set_dont_use $::dont_use_cells
}

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the SDC is read a second time.
proc read_sdc_after_tree {level} {
    set ::clock_tree_built 1
    read_sdc [level_sdc $level func]
    free_scan_enable
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The timer takes the extracted wires from the SPEF file. The kit has one set of
# extraction rules, so every corner reads the same file.
proc read_extraction {spef_file} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef_file
    if {[llength $::load_corners] == 1} {
        read_spef $spef_file
    } else {
        foreach corner $::load_corners {
            read_spef -corner $corner $spef_file
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The router's report holds one "violation type:" line per violation left.
proc router_violations {report_file} {
    set file [open $report_file]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

proc timing_misses {} {
    list [worst_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
