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
# Input budgets against the neighbours and the flat reference
# ------------------------------------------------------------------------------
# The SDC takes the port delays from the register nearest the mean clock arrival
# of the registers that the session sees. At the top those are the top's own,
# because each slice is a timing view. That reference lies before the
# neighbours' edge at 640 ps, so an input launched by a neighbour arrives later
# than the SDC has it, and the final stage moves the inputs' maximum delays by
# the difference from the reference's late arrival at the slow corner. Flat
# timing also sees the slices' registers, whose mean lies earlier still whenever
# the top's trees end after the slices' trees, so the final stage also moves the
# minimum input delays earlier by that difference at the fast corner, where hold
# binds. Only the core clock's functional inputs are moved.
proc clock_sink_count {clock} {
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            incr count
        }
    }
    return $count
}

# The early, late or mean arrival of the core clock's rising edge at a pin
proc clock_pin_arrival {pin corner {side mean}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port budgets: no arrival of core_clk at [get_full_name $pin] at $corner"
    }
    dict get [dict create early $early late $late mean [expr {($early + $late) / 2}]] $side
}

# The core clock's input delays as the session holds them, port by port
proc core_input_delays {side} {
    set file_name [file join $::build_dir port_delays.sdc]
    write_sdc $file_name
    set file [open $file_name]
    set delays {}
    set pattern [format {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -%s .*\[get_ports \{(\S+)\}\]$} $side]
    foreach line [split [read $file] \n] {
        if {[regexp $pattern $line -> delay port] && ![regexp {^(scan_|apb_)} $port]} {
            dict set delays $port $delay
        }
    }
    close $file
    file delete $file_name
    if {![dict size $delays]} {
        error "port budgets: no -$side input delay of core_clk found"
    }
    return $delays
}

proc neighbour_input_setup {} {
    set reference [at_mean_arrival core_clk]
    set shift [expr {640.0 - [clock_pin_arrival [lindex $reference end] slow late]}]
    dict for {port delay} [core_input_delays max] {
        set_input_delay -max [format %.1f [expr {$delay + $shift}]] {*}$reference [get_ports $port]
    }
    puts [format "ports: maximum input delays moved %.1f ps later, to the neighbours' edge" $shift]
}

# Each slice's registers count at its clock pin's arrival plus their mean
# latency, which the slice's views report.
proc flat_input_hold {} {
    set reference [at_mean_arrival core_clk]
    set top_count [clock_sink_count core_clk]
    set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ahq_slice" *] -filter "name == clk"]
    set report [open $::env(SLICE_CLOCK_FAST)]
    set text [read $report]
    close $report
    if {![regexp {sinks (\d+)} $text -> sinks] || ![regexp {mean ([0-9.]+)} $text -> latency]} {
        error "port budgets: no sink count and mean latency in the slice's fast clock report"
    }
    set total [expr {$top_count * [mean_clock_arrival core_clk fast]}]
    set count $top_count
    foreach pin $slice_pins {
        set total [expr {$total + $sinks * ([clock_pin_arrival $pin fast] + $latency)}]
        incr count $sinks
    }
    set shift [expr {[clock_pin_arrival [lindex $reference end] fast] - $total / $count}]
    puts [format "ports: reference %.1f ps after the whole block's mean at fast" $shift]
    if {$shift <= 0.0} {
        return
    }
    dict for {port delay} [core_input_delays min] {
        set_input_delay -min [format %.1f [expr {$delay - $shift}]] {*}$reference [get_ports $port]
    }
    puts [format "ports: minimum input delays moved %.1f ps earlier" $shift]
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
