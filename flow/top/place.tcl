# ============================================================================
# place.tcl  Spine placement with scan, repair and timing
# ============================================================================

source flow/common/level.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap makes new instances, so the constraints are read after it and
# their register lists see the scan flops.
start_stage top 2_power slow {
    swap_scan_flops $scan_swap scan_en
    global_connect
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, scan_en too, since the flow has
# freed it from case analysis and repair then builds its tree.
run_hook place
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Batch former in the head
# ----------------------------------------------------------------------------
# The batch former is held to the head: its registers and clock gates by
# name, and every gate or port buffer whose outputs reach only the batch
# former or the dispatch port. Left free, the placer strings it along the
# spine toward the slices' upstream links, and its gates fill the top of the
# spine, which then cannot be routed.
proc feeds_batch_former {inst} {
    global batch_side
    set name [$inst getName]
    if {[info exists batch_side($name)]} {
        return $batch_side($name)
    }
    set master [$inst getMaster]
    if {[string match {u_batch_former.*} $name] || [string match fakeram* [$master getName]]} {
        set batch_side($name) 1
        return 1
    }
    if {[$master isBlock] || [$master isSequential]} {
        set batch_side($name) 0
        return 0
    }
    set batch_side($name) 0
    set reached 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {![string match {dispatch_*} [$bterm getName]]} {
                return 0
            }
            set reached 1
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                if {![feeds_batch_former [$sink getInst]]} {
                    return 0
                }
                set reached 1
            }
        }
    }
    set batch_side($name) $reached
    return $reached
}

set die [$block getDieArea]
set head_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ahq_slice"} {
        set head_bottom [expr {max($head_bottom, [[$inst getBBox] yMax])}]
    }
}
set head [odb::dbRegion_create $block batch_former_head]
$head setRegionType INCLUSIVE
odb::dbBox_create $head [$die xMin] $head_bottom [$die xMax] [$die yMax]
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    if {[feeds_batch_former $inst]} {
        $head addInst $inst
        incr held
    }
}
puts "place: $held batch former cells held to the head"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The pins were placed before any cell. A first pass without them gives the
# pin placer the cells' places, and the timed pass follows the new pins.
set place_density 0.75
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source flow/top/pins.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The head region has done its work once the batch former is placed. Kept, it
# would also bar repair buffers from the head, and the legalizer would push
# the drivers of head nets down into the spine.
odb::dbRegion_destroy $head

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The first SLICES x 4 scan ports carry the slice chains, each from its own
# slice's scan_out, which the RTL joins to its port or the flow does here. Of
# the spine's ports, the last takes the APB domain and the others share the
# core domain.
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ahq_slice"} {
        regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict set slices $index $inst
    }
}
set slice_chains [expr {[dict size $slices] * 4}]

dict for {index inst} $slices {
    set box [$inst getBBox]
    set edge_x [expr {$index % 2 == 0 ? [$box xMax] : [$box xMin]}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {$index * 4 + $chain}]
        set pin [$inst findITerm "scan_out\[$chain\]"]
        set net [$pin getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
            continue
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "slice_scan_out_${index}_$chain"]
            $pin connect $net
        }
        drive_scan_out $port $net $edge_x $middle_y
    }
}

set core_flops {}
set apb_flops {}
foreach inst [scan_flops] {
    switch [clock_port_of $inst] {
        clk      { lappend core_flops $inst }
        apb_pclk { lappend apb_flops $inst }
        default  { error "scan: [$inst getName] has no clock from a port" }
    }
}
set apb_port [expr {$scan_ports - 1}]
set core_ports {}
for {set port $slice_chains} {$port < $apb_port} {incr port} {
    lappend core_ports $port
}
puts "scan: [llength $core_flops] core flops on ports $core_ports, [llength $apb_flops] APB flops on port $apb_port"

set report [open $report_dir/scan_chains.txt w]
stitch_domain_chains $core_flops $core_ports 10.0 2000 $report
stitch_domain_chains $apb_flops [list $apb_port] 10.0 2000 $report
close $report
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Repair can take a port's buffer away and join the port straight to its
# logic, as it did on rst_n. Such a port gets a buffer again, and every input
# port's own net is then kept as it is through the later stages.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [$bterm getFirstPinLocation] found x y
        set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                           [expr {max(1.0, $y / double([$block getDbUnitsPerMicron]))}]]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name port_buffer
        puts "place: [$bterm getName] buffered again"
    }
    $net setDoNotTouch 1
}
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

save_stage 3_place
