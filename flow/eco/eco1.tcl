# ============================================================================
# eco1.tcl  ECO 1 on a copy of the release's final top
# ============================================================================

source flow/common/level.tcl

start_stage top 6_start {slow fast}
read_sdc_after_tree top
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
set sinks     {}
set old_cells {}
set new_cells {}
set new_flops {}
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        sink    { lappend sinks [lrange $line 1 end] }
        remove  { lappend old_cells [lindex $line 1] }
        cell    { lappend new_cells [lrange $line 1 end] }
        flop    { lappend new_flops [lrange $line 1 end] }
        default { error "eco: the edit list asks for [lindex $line 0] [lindex $line 1], which this ECO does not handle" }
    }
}
close $file
puts [format "eco: %d changed sinks, %d old cells to remove, %d new cells, %d new registers" \
    [llength $sinks] [llength $old_cells] [llength $new_cells] [llength $new_flops]]

# Pins of every signal net as they stand, to find the nets whose wires the
# edits and repairs make wrong
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# An edit names a net as {new NAME}, as the net on an old cell's pin, or as
# the net of a port.
proc edit_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the edit list reads $name/$pin, which the layout lacks"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_net_[$inst getId]_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
    }
    error "eco: unknown net reference $reference"
}

# New registers are scan flops of the same master as the batch table's own,
# named as their RTL registers are named in the layout. Clock, scan enable
# and scan input are connected once they are placed.
set table_master [[$block findInst {u_batch_former.u_table.batch_open[0]$_SDFF_PP0_}] getMaster]
set flop_insts [dict create]
foreach flop $new_flops {
    lassign $flop name master_name pins
    if {![regexp {^DFFHQNx[0-9]+_} $master_name]} {
        error "eco: new register $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block $table_master [regsub -all {([][])} $name {\\\1}]]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [edit_net $reference]
    }
    dict set flop_insts $name $inst
}

# Changed sinks leave their old cones
set freed_nets {}
foreach sink $sinks {
    lassign $sink name pin
    if {[dict exists $flop_insts $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: changed register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend freed_nets [$iterm getNet]
    $iterm disconnect
}

# New cells and their nets
set added {}
foreach cell $new_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [edit_net $reference]
    }
    lappend added $inst
}
foreach sink $sinks {
    lassign $sink name pin reference
    if {[dict exists $flop_insts $name] && $pin eq "CLK"} {
        continue
    }
    [[$block findInst $name] findITerm $pin] connect [edit_net $reference]
}
lappend added {*}[dict values $flop_insts]

# An old net reaches its new loads through a buffer of its own, placed at
# the old driver. Its old paths then see one short stub and one more load,
# and the repairs below leave that net as it is.
set new_loads [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco1_net_* [$net getName]]} {
            dict lappend new_loads [$net getName] $iterm
        }
    }
}
set isolation_master [$db findMaster BUFx4_ASAP7_75t_R]
set isolated 0
set isolated_nets [dict create]
set anchors [dict create]
dict for {name iterms} $new_loads {
    set buffer [odb::dbInst_create $block $isolation_master eco1_isolation_$isolated]
    set net [odb::dbNet_create $block eco1_isolation_net_$isolated]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set old_net [$block findNet $name]
    [$buffer findITerm A] connect $old_net
    dict set isolated_nets $name 1
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL"} {
        dict set anchors [$buffer getName] [[$driver getInst] getLocation]
    } elseif {[llength [$old_net getBTerms]]} {
        set box [[lindex [$old_net getBTerms] 0] getBBox]
        dict set anchors [$buffer getName] [list [$box xMin] [$box yMin]]
    }
    [$buffer findITerm Y] connect $net
    lappend added $buffer
    incr isolated
}
puts "eco: $isolated old nets reach their new loads through a buffer"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Cells left driving nothing are removed, back through their inputs: the old
# cones, and the repair and hold buffers that the release put into them.
# Registers, macros, blocks and clock cells stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        return 0
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        return 0
    }
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
        return 0
    }
    foreach property {is_sequential is_clock_gate is_macro is_memory} {
        if {[get_property $lib_cell $property]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set removed {}
set work $freed_nets
while {[llength $work]} {
    set work [lassign $work net]
    if {[catch {$net getName}]} {
        continue
    }
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    if {$driver ne "NULL" && [removable [$driver getInst]]} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend work [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Every old cell of the list must be gone, or the layout used it elsewhere
set absent 0
set kept {}
foreach name $old_cells {
    if {![dict exists $start_cells $name]} {
        incr absent
    } elseif {[$block findInst $name] ne "NULL"} {
        lappend kept $name
    }
}
puts [format "eco: %d cells swept, %d listed cells not in the layout, %d listed cells still loaded" \
    [llength $removed] $absent [llength $kept]]
if {[llength $kept]} {
    error "eco: old cells still drive other logic: [lrange $kept 0 9]"
}

# No net may be left with loads and no driver. The clock and scan pins of
# the new registers are connected after placement.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$inst in [dict values $flop_insts] && [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]))} {
            error "eco: input [$inst getName]/[[$iterm getMTerm] getName] has no driver"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, over a
# few rounds so that chains of new cells settle between their ends. Nets of
# high fanout pull nothing.
set places $anchors
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[dict exists $anchors [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $places [$peer getName]]} {
                    lassign [dict get $places [$peer getName]] x y
                } elseif {[$peer isPlaced]} {
                    lassign [$peer getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# The new cells go to the free room nearest their places, bin by bin. A bin
# of 5 um takes new cells up to half the area of its fillers. The release
# left the head's rows 60 to 85% full and its wires crowded there, so new
# logic goes only to bins whose rows the release filled to at most a third:
# the empty rows beside the head. Buffers at old drivers and new registers,
# which belong beside their old neighbours, may take any bin. Fillers of the
# bins in use make way, and the filler step after the route fills the rest.
set window_x [expr {5 * [$block getDefUnits]}]
set window_y $window_x
set logic_fill_limit 0.34
set bin_room [dict create]
set bin_fillers [dict create]
set bin_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set bin [expr {$x / $window_x}],[expr {$y / $window_y}]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master getName] in $filler_cells} {
        dict incr bin_room $bin [expr {$area / 2}]
        dict lappend bin_fillers $bin $inst
    } elseif {[dict exists $start_cells [$inst getName]]} {
        dict incr bin_cells $bin $area
    }
}
proc logic_bin {bin} {
    set room [expr {[dict exists $::bin_room $bin] ? 2 * [dict get $::bin_room $bin] : 0}]
    set cells [expr {[dict exists $::bin_cells $bin] ? [dict get $::bin_cells $bin] : 0}]
    return [expr {$room > 0 && $cells <= $::logic_fill_limit * ($cells + $room)}]
}

# Buffers at old drivers and new registers take their bins first.
set near_old {}
set logic {}
foreach inst $added {
    if {[dict exists $anchors [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
        lappend near_old $inst
    } else {
        lappend logic $inst
    }
}
set used_bins [dict create]
set logic_moved 0
foreach inst [concat $near_old $logic] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    set any_bin [expr {$inst in $near_old}]
    lassign [dict get $places $name] x y
    set column [expr {$x / $window_x}]
    set row [expr {$y / $window_y}]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set found ""
    for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
        set best ""
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set bin [expr {$column + $dx}],[expr {$row + $dy}]
                if {[dict exists $bin_room $bin] && [dict get $bin_room $bin] >= $area && ($any_bin || [logic_bin $bin])} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $bin [expr {$column + $dx}] [expr {$row + $dy}]]
                    }
                }
            }
        }
        if {$best ne ""} {
            set found $best
        }
    }
    if {$found eq ""} {
        error "eco: no free room within 200 um of $name"
    }
    lassign $found distance bin bin_x bin_y
    dict incr bin_room $bin [expr {-$area}]
    dict set used_bins $bin 1
    if {$distance > 0} {
        dict set places $name [list [expr {$bin_x * $window_x + $window_x / 2}] [expr {$bin_y * $window_y + $window_y / 2}]]
        if {!$any_bin} {
            incr logic_moved
        }
    }
}
puts "eco: [llength $logic] new logic cells, $logic_moved of them moved to rows the release filled to at most\
    [expr {round(100 * $logic_fill_limit)}]%"

set fillers {}
foreach bin [dict keys $used_bins] {
    lappend fillers {*}[dict get $bin_fillers $bin]
}
foreach inst $fillers {
    odb::dbInst_destroy $inst
}

set unplaced 0
foreach inst $added {
    if {[dict exists $places [$inst getName]]} {
        $inst setLocation {*}[dict get $places [$inst getName]]
    } else {
        incr unplaced
    }
    $inst setPlacementStatus PLACED
}
puts [format "eco: %d fillers taken out around the new cells, %d new cells without a connected place" \
    [llength $fillers] $unplaced]

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
# Each new register joins the clock leaf net and scan enable net of the
# nearest batch table flop. The tree is not built again, since the tree
# builder would buffer the whole local tree anew.
set table_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_batch_former.u_table.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
        && [dict exists $start_cells [$inst getName]]} {
        lappend table_flops $inst
    }
}
proc nearest_flop {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    foreach other $candidates {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    return [lindex $best 1]
}

set stitched_nets [dict create]
dict for {name inst} $flop_insts {
    set neighbour [nearest_flop $inst $table_flops]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set stitched_nets [$net getName] 1
    }
    puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], beside [$neighbour getName]"
}

# The new registers enter the chain of the table flop nearest the first of
# them, just ahead of that flop. Their links invert like every other link,
# and the scan shift check reads each chain's polarity from the netlist.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set flops_in_order [lsort -dictionary [dict keys $flop_insts]]
set successor [nearest_flop [dict get $flop_insts [lindex $flops_in_order 0]] $table_flops]
set previous [[$successor findITerm SI] getNet]
[$successor findITerm SI] disconnect
set inserted {}
foreach name $flops_in_order {
    set inst [dict get $flop_insts $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $previous
    }
    lappend inserted [$inst getName]
}
[$successor findITerm SI] connect $previous

# Report lines are read as plain text, since the names hold backslashes.
set position -1
for {set index 0} {$index < [llength $chain_lines] && $position < 0} {incr index} {
    if {[regexp {^(\S+) (.*)$} [lindex $chain_lines $index] -> port name] && $name eq [$successor getName]} {
        set position $index
    }
}
if {$position < 0} {
    error "eco: [$successor getName] is in no chain of $::env(ECO_START_CHAINS)"
}
set chain_lines [linsert $chain_lines $position {*}[lmap name $inserted { string cat $port " " $name }]]
set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file
puts "eco: [llength $inserted] new registers on chain $port, ahead of [$successor getName]"

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# Every start cell that the sweep removed, and the new registers, for the
# sign-off's frozen check, which does not count fillers. They are written
# before the route, so that a run stopped later still gives them.
set removed [lsort -unique $removed]
set file [open $::env(ECO_FROZEN) w]
puts $file "# Generated by flow/eco/eco1.tcl (make eco1) from the ECO's removed cells and new registers. Do not edit."
puts $file {[frozen]}
puts $file "except = \["
foreach name $removed {
    puts $file "    \"$name\","
}
puts $file "    # Registers of the open batch count, new in ECO 1, which the clock tree check counts as added sinks"
foreach name [lsort -dictionary [dict keys $flop_insts]] {
    puts $file "    \"$name\","
}
puts $file "\]"
close $file

# Start cells are locked while the new ones are legalized, so only new and
# repair cells move.
proc lock_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# The whole design is routed globally again with the release's settings, so
# that every net's guide counts the new cells and wires. An area that the
# routes overfill stops the ECO here, with the congestion report.
if {[catch {global_route -congestion_report_file $report_dir/eco1_congestion.rpt} message]} {
    write_db $build_dir/eco1_place.odb
    error "eco: global route of the ECO's placement: $message"
}

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------
# Start cells are fixed in size and place, and so are the old nets that
# reach new cells through a buffer, so the repairs work on the new cells and
# on buffers of their own. Hold is repaired last, at the ends that miss it,
# with 10 ps in hand for the flat timing of the head.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/eco1_edit_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/eco1_edit_hold.rpt
puts [format "eco: global route before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

proc hold_start_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    set ::held_nets {}
    foreach net [$block getNets] {
        set start_only 1
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
                set start_only 0
                break
            }
        }
        if {($start_only || [dict exists $::isolated_nets [$net getName]] || [dict exists $::stitched_nets [$net getName]])
            && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::held_nets $net
        }
    }
}
proc free_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}
hold_start_cells
global_route -start_incremental
lock_start_cells LOCKED
run_hook eco
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_placing_again -copy_registers off

# Old gates and flops on the paths that still miss setup, or pass it by less
# than 10 ps, take the SLVT flavour of their own cell. The flavours share
# footprint and pins, so each gate keeps its place and its wires, and the
# frozen placement holds. A round of repair follows each pass, since it moves
# the worst paths.
proc swap_to_slvt {{new_cells 0}} {
    set block [ord::get_db_block]
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 4 -slack_max 10] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || !($new_cells || [dict exists $::start_cells [$inst getName]])
                || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
                continue
            }
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_clock_gate] || [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
                continue
            }

            # A faster flop also brings its hold paths closer, so only flops
            # with 15 ps of hold slack at their output take part.
            if {[get_property $lib_cell is_sequential]
                && [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min] < 15} {
                continue
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $cell ${base}SL
            $inst setDoNotTouch $held
            incr swapped
        }
    }
    return $swapped
}

for {set round 0} {$round < 3} {incr round} {
    set swapped [swap_to_slvt]
    puts [format "eco: swap round %d, %d old gates to SLVT, setup %.1f ps" $round $swapped [worst_slack -max]]
    if {$swapped == 0} {
        break
    }
    repair_timing -setup -skip_placing_again -copy_registers off
}
repair_timing -hold -hold_margin 10 -skip_placing_again -copy_registers off
detailed_placement
lock_start_cells PLACED
global_route -end_incremental

# The final global route can lengthen old wires again, so the swaps are
# repeated on its parasitics, new cells included.
estimate_parasitics -global_routing
for {set round 0} {$round < 4} {incr round} {
    set swapped [swap_to_slvt 1]
    puts [format "eco: swap round %d after the route, %d gates to SLVT, setup %.1f ps" $round $swapped [worst_slack -max]]
    if {$swapped == 0} {
        break
    }
}
free_start_cells

check_placement -verbose

# No start cell may have moved or changed its size. Fillers are placed anew
# after the route and may take old names.
proc check_start_cells {} {
    set block [ord::get_db_block]
    set moved {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            continue
        }
        lassign [dict get $::start_cells $name] master location orient
        if {$master in $::filler_cells} {
            continue
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
        }
        set now [$inst getMaster]
        if {$master ne [$now getName]} {
            set then [[ord::get_db] findMaster $master]
            if {[$then getWidth] == [$now getWidth] && [$then getHeight] == [$now getHeight]} {
                lappend resized $name
            } else {
                lappend moved $name
            }
        }
    }
    puts [format "eco: %d start cells moved or grown, %d given another cell of their footprint" \
        [llength $moved] [llength $resized]]
    if {[llength $moved]} {
        error "eco: start cells moved or changed their size: [lrange $moved 0 9]"
    }
}
check_start_cells

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/eco1_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/eco1_groute_hold.rpt
set groute_setup [worst_slack -max]
set groute_hold  [worst_slack -min]
puts [format "eco: global route, setup %.1f ps, hold %.1f ps" $groute_setup $groute_hold]
write_db $build_dir/eco1_groute.odb
if {$groute_setup < -30.0 || $groute_hold < -15.0} {
    error "eco: setup or hold far from met at global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Wires of every net whose pins changed are taken out, so the router draws
# them again from the guides of the whole global route.
set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {!([dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net])} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: wires of $rewired nets taken out"

file delete -force $report_dir/eco1_drc.rpt
detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter 64
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extraction $build_dir/ahq.spef
lassign [timing_misses] setup hold slews loads
puts [format "eco: routed, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" $setup $hold $slews $loads]

# Gates on paths that miss setup on the extracted wires take their SLVT
# flavour in place, which needs no wire changed. What still misses then gets
# a round of repair on the routed database, as the release's final stage
# does, with the start cells held.
if {$setup < 0} {
    for {set round 0} {$round < 4} {incr round} {
        set swapped [swap_to_slvt 1]
        puts [format "eco: routed swap round %d, %d gates to SLVT, setup %.1f ps" $round $swapped [worst_slack -max]]
        if {$swapped == 0} {
            break
        }
    }
    lassign [timing_misses] setup hold slews loads
}
set rounds 0
while {($setup < 0 || $hold < 0 || $slews > 0 || $loads > 0) && $rounds < 2} {
    incr rounds
    hold_start_cells
    remove_fillers
    global_route -start_incremental
    lock_start_cells LOCKED
    if {$slews > 0 || $loads > 0} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -hold -hold_margin 3 -skip_placing_again -copy_registers off
    detailed_placement
    lock_start_cells PLACED
    global_route -end_incremental
    free_start_cells
    detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter 64
    filler_placement $filler_cells
    global_connect
    read_extraction $build_dir/ahq.spef
    lassign [timing_misses] setup hold slews loads
    puts [format "eco: routed ECO round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
        $rounds $setup $hold $slews $loads]
}
check_placement -verbose
check_start_cells
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/eco1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_electrical.rpt
report_design_area

save_stage 6_final

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set violations [router_violations $report_dir/eco1_drc.rpt]
lassign [timing_misses] setup hold slews loads
puts [format "eco: %d cells added, %d removed, %d violations, setup %.1f ps, hold %.1f ps, %d slew and %d load limits over" \
    [expr {[llength [$block getInsts]] - [dict size $start_cells] + [llength $removed]}] [llength $removed] \
    $violations $setup $hold $slews $loads]
if {$violations > 0 || $setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
    error "eco: the ECO top has router violations, negative slack or limits over"
}
