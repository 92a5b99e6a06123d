# ============================================================================
# scan.tcl  Spine chains by clock domain, slice chain outputs
# ============================================================================

# Chains never mix clock domains, so each flop is traced back through clock
# buffers and clock gates to the port that clocks it.
proc clock_port_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage may feed only its second stage, so the second
# stage always follows the first in a chain and no chain ends on a first stage.
proc first_stage_partner {name} {
    if {[regexp {^(.*\.stage\\?\[)0(\\?\].*)$} $name -> head tail]} {
        return "${head}1${tail}"
    }
    return ""
}

# Flops are taken in bands of rows, west to east and back, and cut into equal
# runs, one for each scan port in the list. Each run then climbs its stretch
# on the west side of the die and comes back down on the east side, so both
# ends of a chain lie at its bottom, nearer the scan ports on the south edge.
proc stitch_domain_chains {flops ports band_height max_length report} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band_height]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]

    set partners {}
    foreach inst $flops {
        set partner [first_stage_partner [$inst getName]]
        if {$partner ne ""} {
            dict set partners $partner [$inst getName]
        }
    }
    set keyed {}
    foreach inst $flops {
        if {[dict exists $partners [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]

    set total [llength $flops]
    set count [llength $ports]
    set length [expr {($total + $count - 1) / $count}]
    set start 0
    foreach port $ports {
        # Take flops until the run is full, a first stage counting with its
        # second stage.
        set run {}
        set size 0
        while {$start < [llength $ordered] && $size < $length} {
            set inst [lindex $ordered $start]
            lappend run $inst
            incr size [expr {[first_stage_partner [$inst getName]] ne "" ? 2 : 1}]
            incr start
        }
        set climb {}
        set descend {}
        foreach inst $run {
            lassign [$inst getLocation] x y
            if {$x < $middle} {
                lappend climb [list $y $x [$inst getName] $inst]
            } else {
                lappend descend [list $y $x [$inst getName] $inst]
            }
        }
        set members {}
        foreach item [concat [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $climb]]] \
                             [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $descend]]]] {
            set inst [lindex $item 3]
            lappend members $inst
            set partner [first_stage_partner [$inst getName]]
            if {$partner ne ""} {
                set second [$block findInst $partner]
                if {$second eq "NULL"} {
                    error "scan: no second stage $partner"
                }
                lappend members $second
            }
        }
        if {[llength $members] > $max_length} {
            puts "scan: over the limit: chain $port holds [llength $members] flops, more than $max_length"
        }

        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
                $output connect $previous
            }
            puts $report "$port [$inst getName]"
        }
        drive_scan_out $port $previous {*}[[lindex $members end] getLocation]
        puts "scan: chain $port holds [llength $members] flops"
    }
    if {$start < [llength $ordered]} {
        error "scan: [expr {[llength $ordered] - $start}] flops left out of the chains"
    }
}

# The RTL ties every scan_out low, so the tie cell, and the port buffer in
# front of it, give way to a buffer from the chain's end.
proc drive_scan_out {port source x y} {
    set block [ord::get_db_block]
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set net $out_net
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$port\] is driven by [$driver getName], not by a tie cell"
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$net ne $out_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set net $next
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
