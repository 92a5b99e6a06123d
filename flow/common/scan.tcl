# ==============================================================================
# scan.tcl   Scan flop swap and chain stitching by odb
# ==============================================================================

# No ASAP7 flop with a scan twin has an asynchronous pin, and the SDFH flops
# have only QN. A swap keeps the instance name, so registers still pair with the
# RTL by name, and every chain link inverts.

proc swap_scan_flops {pairs enable_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix]} {
            if {![dict exists $pairs $base]} {
                error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
            }
            lappend flops [list $inst [dict get $pairs $base]$suffix]
        }
    }
    foreach item $flops {
        lassign $item inst scan_name
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
    }
    puts "scan: [llength $flops] flops swapped to scan flops"
    return [llength $flops]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Removes the cells that drive a net, and the cells before them that then
# drive nothing.
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads [lmap pin [$input getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {![llength $loads] && ![llength [$input getBTerms]]} {
                remove_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Chains cut the slice into strips of equal flop count, south to north. Each
# chain runs through its strip in columns from east to west, up and down, so it
# ends at the west edge beside the scan pins.
proc stitch_scan_chains {chain_count column_width max_length buffer_master report_file {first_port 0}} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu $column_width]
    set east [[$block getDieArea] xMax]
    set flops {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend flops [list $y $x [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
    set total [llength $flops]
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    if {$length > $max_length} {
        error "scan: $total flops need chains of $length, over the limit of $max_length"
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set keyed {}
        foreach item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
            lassign $item y x name inst
            set index [expr {($east - $x) / $column}]
            lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $name $inst]
        }
        lappend chains [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]
    }

    set report [open $report_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set port [expr {$first_port + $chain}]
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

        # The RTL ties scan_out low until stitching: the tie cell, and the port
        # buffer behind it, give way to a buffer from the chain's last QN.
        set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        remove_driver $out_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $members end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain holds [llength $members] flops"
    }
    close $report
}
