# ==============================================================================
# flat_load.tcl   Both levels linked flat with extracted parasitics
# ==============================================================================

proc report_item {item ok detail} {
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    incr [expr {$ok ? "::passed" : "::failed"}]
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

proc fail_and_exit {item detail} {
    report_item $item 0 $detail
    finish
}

set passed 0
set failed 0
foreach name {FLAT_CORNER FLAT_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF CHECK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_and_exit inputs "$name is not set"
    }
}
set flat_corner $::env(FLAT_CORNER)
set flat_sdc    $::env(FLAT_SDC)
set flat_mode   [string map {ahq_ {}} [file rootname [file tail $flat_sdc]]]
set session     "$flat_mode $flat_corner"
set check_dir   $::env(CHECK_DIR)
file mkdir $check_dir

foreach name {FLAT_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file isfile $::env($name)]} {
        fail_and_exit "inputs $session" "$::env($name) is missing"
    }
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# One corner a session: with several corners loaded, latencies of one corner
# leak into the other's clock paths.
source flow/common/platform.tcl
if {![info exists cell_libs($flat_corner)]} {
    fail_and_exit "inputs $session" "no corner named $flat_corner"
}
foreach lib [concat $cell_libs($flat_corner) $macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The slice's view stays out, so that its instances link to the netlist.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ahq

set slices [get_cells -quiet -hierarchical -filter "ref_name == ahq_slice" *]
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
set empty {}
foreach name $slice_names {
    if {[llength [get_cells -quiet $name/*]] == 0} {
        lappend empty $name
    }
}
if {![llength $slice_names] || [llength $empty]} {
    fail_and_exit "link $session" "[llength $slice_names] slice instances, without cells: [join $empty]"
}
set leaf_count [llength [get_cells -quiet -hierarchical -filter "is_hierarchical == 0" *]]
report_item "link $session" 1 "ahq with [llength $slice_names] slices ([join $slice_names]), $leaf_count leaf cells"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach name $::slice_names {
        read_spef -path $name $::env(SLICE_SPEF)
    }
}

# The SDC references the port budgets to the mean arrival of the built tree,
# so the parasitics are read ahead of it. They are read again afterwards
# because a load that the SDC sets is not timed right until then.
read_parasitics
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver without parasitics counts when its net has a load. Tie cells drive
# constants and are left out.
set tie_cells [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $tie_cells} {
            continue
        }
    } else {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        fail_and_exit "parasitics $session" "unreadable line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
if {![regexp {Found \d+ unannotated} $annotation]} {
    fail_and_exit "parasitics $session" "no count in the annotation report"
}
report_item "parasitics $session" [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] loaded drivers without full parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

# ------------------------------------------------------------------------------
# Clock arrival and sinks
# ------------------------------------------------------------------------------
# The arrival is taken midway between the early and the late arrival of the
# rising edge, so that the OCV derates of the SDC cancel. The late arrival is
# kept for information.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return {}
    }
    list [expr {($early + $late) / 2.0}] $late
}

proc has_clock {pin name} {
    expr {$name in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}

# Flop and SRAM clock pins of a clock, by full name. Clock gates pass the clock
# on and are no sinks. The SRAM write clocks carry checks but no
# clock-to-output arc, so they are not among the registers and are added by
# name of the macro.
proc clock_sinks {clock_name} {
    set gates {}
    foreach pin [get_pins -quiet -hierarchical -filter "direction == output && is_clock == 1" *] {
        dict set gates [get_full_name [get_cells -of_objects $pin]] 1
    }
    set sinks {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        if {![dict exists $gates [get_full_name [get_cells -of_objects $pin]]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach cell [get_cells -quiet -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $cell ref_name] ni $::macro_names} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"] {
            if {[has_clock $pin $clock_name]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    return $sinks
}
