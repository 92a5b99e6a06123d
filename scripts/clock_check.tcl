# ==============================================================================
# clock_check.tcl   Clock insertion, skew and tap spread on the routed block
# ==============================================================================

source scripts/flat_load.tcl

# Limits of the Bytownite-AHQ specification, section 7.2
set clock_name core_clk
set insertion_limit 640.0
set skew_limit      120.0
set spread_limit    20.0
set judged [expr {$flat_corner eq "slow"}]

proc judge {item ok detail} {
    if {$::judged} {
        report_item $item $ok $detail
    } else {
        puts [format "INFO  %-28s %s" $item $detail]
    }
}

proc info_line {item detail} {
    puts [format "INFO  %-28s %s" $item $detail]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Clock pins of flops and SRAMs
# ------------------------------------------------------------------------------
set sinks [clock_sinks $clock_name]
set macro_count 0
dict for {name pin} $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
        incr macro_count
    }
}
set flop_count [expr {[dict size $sinks] - $macro_count}]
if {$flop_count == 0 || $macro_count == 0} {
    fail_and_exit "clock pins $flat_corner" "$flop_count flop and $macro_count SRAM clock pins of $clock_name"
}

set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
    set times [arrival $pin]
    if {![llength $times]} {
        lappend unclocked $name
    } else {
        dict set arrivals $name $times
    }
}
report_item "clock pins $flat_corner" [expr {![llength $unclocked]}] \
    "$flop_count flop and $macro_count SRAM clock pins of $clock_name, [llength $unclocked] without an arrival[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
if {[llength $unclocked]} {
    finish
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------
set ranked [lsort -real -index 1 [lmap {name times} $arrivals { list $name [lindex $times 0] [lindex $times 1] }]]
lassign [lindex $ranked 0]   earliest_pin earliest
lassign [lindex $ranked end] latest_pin latest
set latest_late [tcl::mathfunc::max {*}[lmap entry $ranked { lindex $entry 2 }]]

judge "insertion $flat_corner" [expr {$latest <= $insertion_limit}] \
    [format "latest %.1f ps at %s (limit %.0f ps), late derated %.1f ps" $latest $latest_pin $insertion_limit $latest_late]
judge "skew $flat_corner" [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps, earliest %.1f ps at %s (limit %.0f ps)" [expr {$latest - $earliest}] $earliest $earliest_pin $skew_limit]

# Each level apart
proc level_of {name} {
    foreach slice $::slice_names {
        if {[string first "$slice/" $name] == 0} {
            return $slice
        }
    }
    return top
}

set level_times {}
dict for {name entry} $arrivals {
    dict lappend level_times [level_of $name] [lindex $entry 0]
}
info_line "pins all" [format "%d pins, mean %.1f ps" [dict size $arrivals] \
    [mean [lmap {name entry} $arrivals { lindex $entry 0 }]]]
foreach level [concat top $slice_names] {
    if {[dict exists $level_times $level]} {
        set times [dict get $level_times $level]
        info_line "pins $level" [format "%d pins, %.1f to %.1f ps, mean %.1f ps" [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}

# ------------------------------------------------------------------------------
# Slice taps
# ------------------------------------------------------------------------------
# The slice clock pin is a hierarchical pin, which carries no arrival of its
# own, so each tap is read at the cell inputs that the slice's clock port net
# reaches first (the root buffer of the slice's tree).
set taps {}
foreach name $slice_names {
    set net [get_nets -quiet $name/clk]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    set times [lmap pin $loads { lindex [arrival $pin] 0 }]
    if {![llength $loads] || "" in $times} {
        fail_and_exit "tap spread $flat_corner" "no arrival at the clock port of $name"
    }
    set tap [tcl::mathfunc::min {*}$times]
    dict set taps $name $tap
    info_line "tap $name" [format "%.1f ps at %s" $tap [join [lmap pin $loads { get_full_name $pin }]]]
}
set tap_times [dict values $taps]
set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
judge "tap spread $flat_corner" [expr {$spread <= $spread_limit}] \
    [format "%.1f ps over %d slice taps (limit %.0f ps)" $spread [dict size $taps] $spread_limit]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Clocks, resets and scan ports are left out, as they do not meet the
# neighbours' data paths.
set excluded {clk apb_pclk rst_n apb_presetn scan_en scan_in* scan_out*}

proc data_ports {ports} {
    set kept {}
    foreach port $ports {
        set name [get_name $port]
        set data 1
        foreach pattern $::excluded {
            if {[string match $pattern $name]} {
                set data 0
            }
        }
        if {$data} {
            lappend kept $port
        }
    }
    return $kept
}

set port_cells {}
foreach pin [concat [get_fanout -from [data_ports [all_inputs]] -endpoints_only] \
                    [get_fanin -to [data_ports [all_outputs]] -startpoints_only]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set port_times {}
dict for {name entry} $arrivals {
    if {[dict exists $port_cells [file dirname $name]]} {
        lappend port_times [lindex $entry 0]
    }
}
if {![llength $port_times]} {
    fail_and_exit "port registers $flat_corner" "no register of $clock_name found at the data ports"
}
info_line "port registers $flat_corner" [format "%d registers, mean %.1f ps, %.1f to %.1f ps" [llength $port_times] \
    [mean $port_times] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]

finish
