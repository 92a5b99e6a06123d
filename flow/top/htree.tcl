# ============================================================================
# htree.tcl  Core clock H-tree from the port to the slice taps
# ============================================================================

source flow/top/clock_report.tcl

set htree_block [ord::get_db_block]
set htree_dbu   [$htree_block getDbUnitsPerMicron]
set htree_cells {}
set local_stages {}

# Fixed cells in the spine and head: taps, endcaps and SRAMs
set htree_taken {}
foreach inst [$htree_block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getName] ne "ahq_slice"} {
        set box [$inst getBBox]
        lappend htree_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc htree_um {dbu} {
    expr {$dbu / double($::htree_dbu)}
}

# Places a buffer on the row and site nearest x y, clear of the fixed cells
# and of the tree's own, and fixes it there.
proc htree_buffer {name master_name x y} {
    set block  $::htree_block
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    set width  [$master getWidth]
    set target_x [expr {round($x * $::htree_dbu) - $width / 2}]
    set target_y [expr {round($y * $::htree_dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$target_x < [$box xMin] - 2000 || $target_x > [$box xMax] + 2000} {
            continue
        }
        set distance [expr {abs([$box yMin] - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row  [lindex $best 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(($target_x - [$box xMin]) / double($site)) * $site}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
    set step $site
    while {[htree_blocked $left [$box yMin] $width]} {
        set left [expr {$left + $step}]
        set step [expr {$step > 0 ? -$step - $site : -$step + $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::htree_cells $inst
    lappend ::htree_taken [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
    return $inst
}

proc htree_blocked {left bottom width} {
    foreach box $::htree_taken {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $bottom && $y1 > $bottom && $x0 < $left + $width && $x1 > $left} {
            return 1
        }
    }
    return 0
}

proc htree_net {name} {
    set net [odb::dbNet_create $::htree_block $name]
    $net setSigType CLOCK
    return $net
}

proc htree_drive {driver net} {
    [$driver findITerm Y] connect $net
}

proc htree_load {load net} {
    [$load findITerm A] connect $net
}

# Splices a buffer in after the driver of a net, next to that driver.
proc htree_splice {name master_name net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set buffer [htree_buffer $name $master_name [htree_um $x] [expr {[htree_um $y] + 0.27}]]
    set inner [htree_net ${name}_in]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    htree_drive $driver $inner
    $driver setDoNotTouch $held
    htree_load $buffer $inner
    htree_drive $buffer $net
    return $buffer
}

# Takes out the buffer that htree_splice put after a net's driver.
proc htree_unsplice {buffer net} {
    set inner  [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$inner getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    [$driver findITerm Y] connect $net
    $driver setDoNotTouch $held
    odb::dbNet_destroy $inner
    set ::htree_cells [lsearch -all -inline -not -exact $::htree_cells $buffer]
}

# ----------------------------------------------------------------------------
# Port, spine and slice taps
# ----------------------------------------------------------------------------
set clock_port [$htree_block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [htree_um $port_x]

set slice_pins {}
set spine_left  0
set spine_right [htree_um [[$htree_block getDieArea] xMax]]
set head_bottom 0
foreach inst [$htree_block getInsts] {
    if {[[$inst getMaster] getName] ne "ahq_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [[$htree_block getDieArea] xMin]} {
        set spine_left [expr {max($spine_left, [htree_um [$box xMax]])}]
    } else {
        set spine_right [expr {min($spine_right, [htree_um [$box xMin]])}]
    }
    set head_bottom [expr {max($head_bottom, [htree_um [$box yMax]])}]
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slice_pins $index [$inst findITerm clk]
}
set spine_middle [expr {($spine_left + $spine_right) / 2.0}]

# Rows by the height of their slices' clock pins
dict for {index pin} $slice_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend row_slices [htree_um $y] $index
}
set row_y [lsort -real [dict keys $row_slices]]
set rows  [llength $row_y]
puts [format "htree: port x %.3f, spine %.3f to %.3f, %d rows at y = %s, head from y %.3f" \
    $port_x $spine_left $spine_right $rows $row_y $head_bottom]

# ----------------------------------------------------------------------------
# Cells and distances
# ----------------------------------------------------------------------------
# Every stage that drives a long wire is a BUFx12f; the delay stages are
# BUFx4s, whose small load keeps the common delay in a short column.
set drive_cell   BUFx12f_ASAP7_75t_L
set delay_cell   BUFx4_ASAP7_75t_L
set segment_max  110.0
set cell_pitch   2.16

# The first split lies halfway between the outer rows, at the middle row for
# three rows. Every branch turns halfway along, so a branch to the middle row
# runs south to its turning repeater and comes back, as long as the others.
set split_y    [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2.0}]
set branch_len [expr {([lindex $row_y end] - [lindex $row_y 0]) / 2.0}]
foreach y $row_y {
    set distance [expr {abs($y - $split_y)}]
    if {abs($distance) > 0.01 && abs($distance - $branch_len) > 0.01} {
        error "htree: a row at y $y is neither at the split nor at the branch length from it"
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that meet a data port through logic alone, found by the timer.
# Clock, reset and scan ports meet no neighbour and are left out.
set port_excluded {clk apb_pclk rst_n apb_presetn scan_en scan_in* scan_out*}
proc htree_data_ports {ports} {
    set kept {}
    foreach port $ports {
        set data 1
        foreach pattern $::port_excluded {
            if {[string match $pattern [get_name $port]]} {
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
foreach pin [concat [get_fanout -from [htree_data_ports [all_inputs]] -endpoints_only] \
                    [get_fanin -to [htree_data_ports [all_outputs]] -startpoints_only]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
}

# A register meets a port itself, and a clock gate through a register that it
# clocks, so that gated port registers move with their gate.
proc htree_meets_port {inst} {
    if {[dict exists $::port_cells [$inst getName]]} {
        return 1
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::port_cells [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Slice pins go to the taps and SRAM clock pins wait for the register tree,
# which the tree builder would otherwise give a macro tree of its own. The
# port registers of each edge, with the clock gates that clock any of them,
# get a local tree of their own, the head's registers another, and every
# other sink joins the local tree of the nearest row.
set die_middle_y [expr {[htree_um [[$htree_block getDieArea] yMax]] / 2.0}]
set sram_pins   {}
set local_sinks {}
set head_sinks  {}
foreach iterm [$clock_net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "ahq_slice"} {
        $iterm disconnect
        continue
    }
    if {[string match fakeram* [$master getName]]} {
        lappend sram_pins $iterm
        $iterm disconnect
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [htree_um $y]
    if {[htree_meets_port $inst]} {
        if {$y < $die_middle_y} {
            dict lappend local_sinks south $iterm
        } else {
            dict lappend head_sinks north $iterm
        }
    } elseif {$y >= $head_bottom} {
        dict lappend head_sinks head $iterm
    } else {
        set nearest 0
        for {set row 1} {$row < $rows} {incr row} {
            if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $nearest])} {
                set nearest $row
            }
        }
        dict lappend local_sinks $nearest $iterm
    }
    $iterm disconnect
}
puts [format "htree: %d port registers on the south tree, %d on the north tree, %d head registers" \
    [llength [dict get $local_sinks south]] [llength [dict get $head_sinks north]] [llength [dict get $head_sinks head]]]

# Centre of a group of sinks, in um
proc htree_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [htree_um [expr {$sum_x / $count}]] [htree_um [expr {$sum_y / $count}]]
}

# Local root beside x y, driven from a net of the H-tree, with its sinks
proc htree_local_root {key net x y sinks} {
    set local [htree_buffer htree_local_$key $::drive_cell $x $y]
    htree_load $local $net
    set local_net [htree_net htree_local_${key}_net]
    htree_drive $local $local_net
    foreach iterm $sinks {
        $iterm connect $local_net
    }
    return $local_net
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# The trunk runs up the spine middle on M7 from the port to the split, with a
# repeater at least every segment_max.
set root [htree_buffer htree_root $delay_cell $port_x 0.54]
htree_load $root $clock_net
set root_net [htree_net htree_root_net]
htree_drive $root $root_net

# Repeaters named PREFIX_0, PREFIX_1 ... in a column at x from the trunk's
# start up to below top, driven from net; returns the last net and the count.
proc htree_column {prefix x top net} {
    set segments [expr {int(ceil(($top - $::trunk_start) / $::segment_max))}]
    for {set segment 0} {$segment < $segments} {incr segment} {
        set y [expr {$::trunk_start + $segment * ($top - $::trunk_start) / $segments}]
        set repeater [htree_buffer ${prefix}_$segment $::drive_cell $x $y]
        htree_load $repeater $net
        set net [htree_net ${prefix}_${segment}_net]
        htree_drive $repeater $net
    }
    list $net $segments
}

set trunk_start 4.32
set trunk_net [lindex [htree_column htree_trunk $spine_middle $split_y $root_net] 0]

# ----------------------------------------------------------------------------
# Branches, rows and taps
# ----------------------------------------------------------------------------
# Each row gets a split buffer, a turning repeater halfway along its branch,
# a row buffer at the spine middle, one tap buffer at each spine edge beside
# its slice's clock pin, and the root of its local tree. The row at the split
# folds its branch back onto itself, so its split, turn and row buffers stand
# 1.5 cell pitches west of the middle: in the trunk's column both legs ran
# beside the trunk's last leg, where the router put other nets on the next
# track, and that row's taps came 13.5 ps after the others (closing run M3).
set tap_nets   {}
set local_nets {}
for {set row 0} {$row < $rows} {incr row} {
    set offset [expr {($row - ($rows - 1) / 2.0) * $cell_pitch * 2}]
    set x [expr {$spine_middle + $offset}]
    set target [lindex $row_y $row]
    set direction [expr {$target > $split_y + 0.01 ? 1 : -1}]
    set turn_y [expr {$split_y + $direction * $branch_len / 2.0}]
    set row_x $spine_middle
    if {abs($target - $split_y) < 0.01} {
        set x [expr {$spine_middle - 1.5 * $cell_pitch}]
        set row_x $x
    }

    set split [htree_buffer htree_split_$row $drive_cell $x $split_y]
    htree_load $split $trunk_net
    set split_net [htree_net htree_split_${row}_net]
    htree_drive $split $split_net

    set turn [htree_buffer htree_turn_$row $drive_cell $x $turn_y]
    htree_load $turn $split_net
    set turn_net [htree_net htree_turn_${row}_net]
    htree_drive $turn $turn_net

    set row_buffer [htree_buffer htree_row_$row $drive_cell $row_x $target]
    htree_load $row_buffer $turn_net
    set row_net [htree_net htree_row_${row}_net]
    htree_drive $row_buffer $row_net

    foreach index [dict get $row_slices $target] {
        set pin [dict get $slice_pins $index]
        lassign [$pin getAvgXY] found pin_x pin_y
        set side [expr {[htree_um $pin_x] < $spine_middle ? 1 : -1}]
        set tap [htree_buffer htree_tap_$index $drive_cell [expr {[htree_um $pin_x] + $side * 1.5}] $target]
        htree_load $tap $row_net
        set tap_net [htree_net htree_tap_${index}_net]
        htree_drive $tap $tap_net
        $pin connect $tap_net
        dict set tap_nets $index $tap_net
    }

    dict set local_nets $row [htree_local_root $row $row_net [expr {$spine_middle + $cell_pitch}] $target \
        [dict get $local_sinks $row]]
    puts [format "htree: row %d at y %.3f, turn at y %.3f, %d local sinks" \
        $row $target $turn_y [llength [dict get $local_sinks $row]]]
    if {$row == 0} {
        set south_row_net $row_net
    }
}

# The south port registers hang on the row buffer of the first row, through
# a local root beside it, so that their wire does not load the row's taps.
dict set local_nets south [htree_local_root south $south_row_net [expr {$spine_middle - $cell_pitch}] \
    [lindex $row_y 0] [dict get $local_sinks south]]

# ----------------------------------------------------------------------------
# Delay stage
# ----------------------------------------------------------------------------
# The first stage of the common delay gives the delay of one. The others are
# added once the local trees are built.
set_propagated_clock [all_clocks]
proc htree_tap_mean {} {
    set total 0.0
    foreach pin $::tap_pins {
        set total [expr {$total + [htree_arrival $pin]}]
    }
    expr {$total / [llength $::tap_pins]}
}
set tap_pins [lmap net [dict values $tap_nets] {
    get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}]
set delay_stages 1
htree_splice htree_delay_0 $delay_cell $root_net
set head_start_net [[[$htree_block findInst htree_delay_0] findITerm A] getNet]

# ----------------------------------------------------------------------------
# Head branch
# ----------------------------------------------------------------------------
# The head's tree is deeper than the others, so its branch leaves the root
# ahead of the common delay and runs up the spine beside the trunk, with a
# repeater at least every segment_max. Its own matching stages then bring the
# head's registers to the others' arrival. The north port registers hang on
# the same branch.
lassign [htree_centre [dict get $head_sinks head]] head_x head_y
set branch_x [expr {$spine_middle - 4 * $cell_pitch}]
lassign [htree_column htree_head $branch_x $head_y $head_start_net] previous_net segments
set head_nets {}
dict set head_nets head [htree_local_root head $previous_net $head_x $head_y [dict get $head_sinks head]]
lassign [htree_centre [dict get $head_sinks north]] x y
dict set head_nets north [htree_local_root north $previous_net $x $y [dict get $head_sinks north]]
puts [format "htree: head branch of %d repeaters to x %.3f y %.3f" $segments $head_x $head_y]

estimate_parasitics -placement
set stage_delay [expr {[htree_arrival htree_delay_0/Y] - [htree_arrival htree_root/Y]}]
puts [format "htree: tap arrival %.1f ps with one delay stage of %.1f ps" [htree_tap_mean] $stage_delay]

foreach inst $htree_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Wide spacing
# ----------------------------------------------------------------------------
# The tree's nets above the taps get double spacing on M6 and M7, for less
# coupling on their long runs. They keep the minimum width: twice it, 0.064 um,
# is not a width that M6 and M7 allow (0.032, then 0.16 um), and the router
# drew such a rule at the minimum width while the estimate took the double
# width and put the taps 31.5 ps early (closing run M3).
create_ndr -name htree_wide -spacing {M6:M7 *2}
foreach net [$htree_block getNets] {
    if {[string match htree_* [$net getName]] && ![string match htree_tap_* [$net getName]]} {
        assign_ndr -ndr htree_wide -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# After the local trees
# ----------------------------------------------------------------------------
# Nets of a local tree that reach registers before any clock gate
proc htree_ungated_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]]} {
            set leaves [lsort -unique [concat $leaves [list $net]]]
        } elseif {[string match BUF* [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                set leaves [lsort -unique [concat $leaves [htree_ungated_leaves $output]]]
            }
        }
    }
    return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from two
# levels ahead of the nearest ungated leaf of the head's tree. Its
# heavy clock pin then sees about the leaf's arrival without loading a leaf.
proc htree_hang_srams {} {
    set leaves [htree_ungated_leaves [dict get $::head_nets head]]
    set count 0
    foreach sram_pin $::sram_pins {
        lassign [$sram_pin getAvgXY] found sram_x sram_y
        set best ""
        foreach net $leaves {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                lassign [$pin getAvgXY] found x y
                set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
        }
        set parent [lindex $best 1]
        for {set level 0} {$level < 2} {incr level} {
            foreach pin [$parent getITerms] {
                if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                    set parent [[[$pin getInst] findITerm A] getNet]
                    break
                }
            }
        }
        set buffer [htree_buffer htree_sram_$count BUFx8_ASAP7_75t_L \
            [expr {[htree_um $sram_x] - 3.0}] [htree_um $sram_y]]
        htree_load $buffer $parent
        set net [htree_net htree_sram_${count}_net]
        htree_drive $buffer $net
        $sram_pin connect $net
        set_dont_touch [get_cells [$buffer getName]]
        puts "htree: [[$sram_pin getInst] getName] clocked from [$parent getName]"
        incr count
    }
}

# Each local tree is delayed by stages between its local root and its tree,
# until its mean, or its latest register for the port trees, reaches the
# aim. A stage stays only if it brings the tree nearer the aim. The trees of
# the head branch are matched once the common delay is in place.
proc htree_latest {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { htree_arrival $pin }]
}

proc htree_match {trees target {measure htree_mean}} {
    dict for {key net} $trees {
        set sinks [htree_sinks $net]
        set stages 0
        set deficit [expr {$target - [$measure $sinks]}]
        while {$deficit > 0 && $stages < 16} {
            set buffer [htree_splice htree_match_${key}_$stages $::drive_cell $net]
            set_dont_touch [get_cells [$buffer getName]]
            incr stages
            estimate_parasitics -placement
            set before $deficit
            set deficit [expr {$target - [$measure $sinks]}]
            if {-$deficit > $before} {
                htree_unsplice $buffer $net
                incr stages -1
                estimate_parasitics -placement
                break
            }
        }
        dict set ::local_stages $key $stages
        puts [format "htree: local tree %s matched with %d stages, %s %.1f ps against %.1f ps" \
            $key $stages [string range $measure 6 end] [$measure $sinks] $target]
    }
}

proc htree_write_report {file_name slice_tree} {
    set report [open $file_name w]
    puts $report "H-tree taps (ps; slow: latest arrival at the slow corner, fast: earliest at the fast corner)"
    puts $report ""
    puts $report [format "%-6s %-4s %-5s %-28s %8s %8s" slice row side pin slow fast]
    set slow {}
    set fast {}
    dict for {index net} $::tap_nets {
        set pin [get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
        set late  [get_property [get_pins $pin] arrival_max_rise]
        set early [get_property [get_pins $pin] arrival_min_rise]
        lappend slow $late
        lappend fast $early
        puts $report [format "%-6d %-4d %-5s %-28s %8.1f %8.1f" $index [expr {$index / 2}] \
            [expr {$index % 2 ? "east" : "west"}] $pin $late $early]
    }
    set slow [lsort -real $slow]
    set fast [lsort -real $fast]
    puts $report ""
    puts $report [format "spread slow %.1f ps (%.1f to %.1f), fast %.1f ps (%.1f to %.1f)" \
        [expr {[lindex $slow end] - [lindex $slow 0]}] [lindex $slow 0] [lindex $slow end] \
        [expr {[lindex $fast end] - [lindex $fast 0]}] [lindex $fast 0] [lindex $fast end]]

    puts $report ""
    puts $report "Local trees (slow corner, mean over registers and macro clock pins)"
    puts $report ""
    puts $report [format "%-6s %7s %10s %10s %10s %12s %8s" tree sinks "first" "mean" "last" "mean - tap" stages]
    set tap_mean [htree_tap_mean]
    dict for {row net} [dict merge $::local_nets $::head_nets] {
        set sinks [htree_sinks $net]
        set arrivals [lsort -real [lmap pin $sinks { htree_arrival $pin }]]
        set mean [htree_mean $sinks]
        puts $report [format "%-6s %7d %10.1f %10.1f %10.1f %12.1f %8d" $row [llength $sinks] \
            [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {$mean - $tap_mean}] \
            [dict get $::local_stages $row]]
    }
    puts $report ""
    puts $report [format "slice tree %.1f ps after the tap, every local tree matched to it" $slice_tree]
    puts $report ""
    puts $report "Latest local sinks (slow corner)"
    puts $report ""
    set latest {}
    dict for {row net} [dict merge $::local_nets $::head_nets] {
        foreach pin [htree_sinks $net] {
            lappend latest [list [htree_arrival $pin] $row $pin]
        }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
        lassign $item arrival row pin
        puts $report [format "%10.1f  %-6s %s" $arrival $row $pin]
    }

    puts $report ""
    puts $report "Buffers (um, lower left corner)"
    puts $report ""
    puts $report [format "%-20s %-22s %9s %9s" name cell x y]
    foreach inst $::htree_cells {
        lassign [$inst getLocation] x y
        puts $report [format "%-20s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [htree_um $x] [htree_um $y]]
    }
    close $report
}

# Completes the common delay, one stage at a time, as far as the latest
# register, inside a slice or on a local tree, stays within the allowed
# arrival. The head branch leaves the root ahead of the delay, so its trees
# count at the offset of their latest register from their mean, which their
# matching will keep.
proc htree_common_delay {latest_allowed slice_tree slice_spread} {
    set aim_offset [expr {$slice_tree + $slice_spread}]
    dict for {key net} $::local_nets {
        set latest [tcl::mathfunc::max {*}[lmap pin [htree_sinks $net] { htree_arrival $pin }]]
        set aim_offset [expr {max($aim_offset, $latest - [htree_tap_mean])}]
    }
    dict for {key net} $::head_nets {
        set sinks [htree_sinks $net]
        set latest [tcl::mathfunc::max {*}[lmap pin $sinks { htree_arrival $pin }]]
        set aim_offset [expr {max($aim_offset, $slice_tree + $latest - [htree_mean $sinks])}]
    }
    while {[htree_tap_mean] + $aim_offset <= $latest_allowed && $::delay_stages < 24} {
        set buffer [htree_splice htree_delay_$::delay_stages $::delay_cell $::root_net]
        incr ::delay_stages
        estimate_parasitics -placement
        if {[htree_tap_mean] + $aim_offset > $latest_allowed} {
            htree_unsplice $buffer $::root_net
            incr ::delay_stages -1
            estimate_parasitics -placement
            break
        }
        set_dont_touch [get_cells [$buffer getName]]
    }
    set ::latest_offset $aim_offset
    puts [format "htree: %d delay stages, tap arrival %.1f ps, latest register %.1f ps after the tap" \
        $::delay_stages [htree_tap_mean] $aim_offset]
}
