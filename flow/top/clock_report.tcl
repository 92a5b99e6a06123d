# ============================================================================
# clock_report.tcl  Slice tap and local tree arrivals of the core clock
# ============================================================================

proc htree_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Registers and macro clock pins below a net, through buffers and gates
proc htree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set output [$pin getNet]
            }
        }
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) || $output eq ""} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend sinks {*}[htree_sinks $output]
        }
    }
    return $sinks
}

proc htree_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [htree_arrival $pin]}]
    }
    expr {$total / max(1, [llength $pins])}
}

# Arrivals at the slice clock pins and on each local tree, found by the
# names that htree.tcl gives: slow is the latest arrival at the slow corner,
# fast the earliest at the fast corner.
proc clock_tap_report {file_name} {
    set block [ord::get_db_block]
    set report [open $file_name w]
    puts $report "Slice taps and local trees of core_clk (ps)"
    puts $report ""
    puts $report [format "%-28s %8s %8s" pin slow fast]
    set slow {}
    set fast {}
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ahq_slice"} {
            lappend slices [$inst getName]
        }
    }
    foreach name [lsort -dictionary $slices] {
        set pin [get_pins "$name/clk"]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend slow $late
        lappend fast $early
        puts $report [format "%-28s %8.1f %8.1f" [get_full_name $pin] $late $early]
    }
    set tap_mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
    set slow [lsort -real $slow]
    set fast [lsort -real $fast]
    puts $report ""
    puts $report [format "tap spread slow %.1f ps (%.1f to %.1f), fast %.1f ps (%.1f to %.1f)" \
        [expr {[lindex $slow end] - [lindex $slow 0]}] [lindex $slow 0] [lindex $slow end] \
        [expr {[lindex $fast end] - [lindex $fast 0]}] [lindex $fast 0] [lindex $fast end]]

    puts $report ""
    puts $report [format "%-20s %7s %8s %8s %8s %12s" "local tree" sinks first mean last "mean - tap"]
    set latest {}
    foreach net [lsort -dictionary [lmap net [$block getNets] {
            expr {[string match htree_local_*_net [$net getName]] ? $net : [continue]} }]] {
        set sinks [htree_sinks $net]
        set arrivals [lsort -real [lmap pin $sinks { htree_arrival $pin }]]
        set mean [htree_mean $sinks]
        puts $report [format "%-20s %7d %8.1f %8.1f %8.1f %12.1f" [$net getName] [llength $sinks] \
            [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {$mean - $tap_mean}]]
        lappend latest [lindex $arrivals end]
    }
    puts $report ""
    puts $report [format "latest spine register or SRAM clock pin %.1f ps" [lindex [lsort -real $latest] end]]
    close $report
}

# ----------------------------------------------------------------------------
# Tap report of one corner
# ----------------------------------------------------------------------------
# Arrivals are taken midway between early and late, so that the derates
# cancel, with the late arrival beside them. Only one corner may be loaded.
proc clock_midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    list [expr {($early + $late) / 2.0}] $late
}

proc clock_window {pins} {
    set midway {}
    set late {}
    foreach pin $pins {
        lassign [clock_midway $pin] time latest
        lappend midway $time
        lappend late $latest
    }
    set midway [lsort -real $midway]
    list [lindex $midway 0] [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}] [lindex $midway end] \
        [tcl::mathfunc::max {*}$late]
}

proc clock_corner_report {file_name corner} {
    set block [ord::get_db_block]
    set report [open $file_name w]
    puts $report "Core clock of the routed top at the $corner corner (ps, midway between early and late)"
    puts $report ""

    # Taps
    puts $report [format "%-28s %8s %8s" "slice tap" midway late]
    set slices [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "ahq_slice" ? [$inst getName] : [continue]} }]]
    set taps {}
    foreach name $slices {
        set pin [get_pins "$name/clk"]
        lassign [clock_midway $pin] time late
        lappend taps $time
        puts $report [format "%-28s %8.1f %8.1f" [get_full_name $pin] $time $late]
    }
    set taps [lsort -real $taps]
    puts $report ""
    puts $report [format "tap spread %.1f ps (%.1f to %.1f)" [expr {[lindex $taps end] - [lindex $taps 0]}] \
        [lindex $taps 0] [lindex $taps end]]

    # Local trees
    puts $report ""
    puts $report [format "%-22s %7s %8s %8s %8s %8s" "local tree" sinks first mean last "last late"]
    set all_sinks {}
    foreach name [lsort -dictionary [lmap net [$block getNets] {
            expr {[string match htree_local_*_net [$net getName]] ? [$net getName] : [continue]} }]] {
        set net [$block findNet $name]
        set sinks [htree_sinks $net]
        lappend all_sinks {*}$sinks
        lassign [clock_window [lmap pin $sinks { get_pins $pin }]] first mean last late
        puts $report [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f" [$net getName] [llength $sinks] $first $mean $last $late]
    }

    # Port registers
    set excluded {clk apb_pclk rst_n apb_presetn scan_en scan_in* scan_out*}
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set keep 1
        foreach pattern $excluded {
            if {[string match $pattern [get_name $port]]} {
                set keep 0
            }
        }
        if {$keep} {
            lappend ports $port
        }
    }
    set inputs  [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
    set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
    set port_cells {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        if {![get_property $pin is_port]} {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set port_pins {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_pins $pin
        }
    }
    lassign [clock_window $port_pins] first mean last late
    puts $report ""
    puts $report [format "port registers %d, %.1f to %.1f ps (window %.1f ps), mean %.1f ps, latest late %.1f ps" \
        [llength $port_pins] $first $last [expr {$last - $first}] $mean $late]

    # Latest sink of the top
    set ranked [lsort -real -decreasing -index 1 [lmap pin $all_sinks {
        list $pin {*}[clock_midway [get_pins $pin]] }]]
    lassign [lindex $ranked 0] pin time late
    set latest_late [tcl::mathfunc::max {*}[lmap entry $ranked { lindex $entry 2 }]]
    puts $report [format "latest top register or SRAM clock pin %.1f ps at %s, latest late %.1f ps" $time $pin $latest_late]
    puts $report "slice registers are the slice's timing view here, see the flat clock check"
    close $report
}
