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
