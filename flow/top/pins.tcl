# ============================================================================
# pins.tcl  Top pins by edge, from the placed slices and macros
# ============================================================================

proc pins_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Spine, rows and head from the placed views
# ----------------------------------------------------------------------------
set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]
set pin_dbu   [expr {double([$pin_block getDbUnitsPerMicron])}]

set spine_left_dbu  [$pin_die xMax]
set spine_right_dbu [$pin_die xMin]
set slice_bottoms   {}
set slice_tops      {}
set macro_left_dbu  [$pin_die xMax]
foreach inst [$pin_block getInsts] {
    set box [$inst getBBox]
    switch -glob [[$inst getMaster] getName] {
        ahq_slice {
            if {[$box xMin] == [$pin_die xMin]} {
                set spine_left_dbu [expr {min($spine_left_dbu, [$box xMax])}]
            } else {
                set spine_right_dbu [expr {max($spine_right_dbu, [$box xMin])}]
            }
            lappend slice_bottoms [$box yMin]
            lappend slice_tops [$box yMax]
        }
        fakeram* {
            set macro_left_dbu [expr {min($macro_left_dbu, [$box xMin])}]
        }
    }
}
set spine_left   [expr {$spine_left_dbu / $pin_dbu}]
set spine_right  [expr {$spine_right_dbu / $pin_dbu}]
set spine_middle [expr {($spine_left + $spine_right) / 2.0}]
set row_bottoms  [lsort -unique -integer $slice_bottoms]
set row_tops     [lsort -unique -integer $slice_tops]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The clock enters at the middle of the south edge, under the H-tree's root.
# Traversal inputs lie west of it, and commit, reset and scan east of it, all
# within the spine. The clock pin keeps the minimum M7 width, because 0.064 um
# is not in the layer's width table.
set clock_x [expr {0.016 + round(($spine_middle - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.0] -pin_size {0.032 0.512} -force_to_die_boundary

set south_gap 1.0
set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$spine_left + 0.5}] [expr {$clock_x - $south_gap}]] \
    -pin_names [pins_matching {ingress0_* ingress1_* ray_*}]
set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$clock_x + $south_gap}] [expr {$spine_right - 0.5}]] \
    -pin_names [pins_matching {commit0_* commit1_* rst_n scan_*}]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Dispatch and results lie over the batch former's logic, clear of the head
# macros and their 8 um pin channels.
set north_right [expr {$macro_left_dbu / $pin_dbu - 12.0}]
set north_left  [expr {$spine_middle - ($north_right - $spine_middle)}]
set_io_pin_constraint -region top:[format %.3f-%.3f $north_left $north_right] \
    -pin_names [pins_matching {dispatch_* result0_* result1_*}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
# APB lies in the channel above slice row 1, or above row 0 where the die has
# only two rows.
set apb_channel [expr {min(1, [llength $row_bottoms] - 2)}]
set apb_bottom  [expr {[lindex $row_tops $apb_channel] / $pin_dbu + 0.5}]
set apb_top     [expr {[lindex $row_bottoms [expr {$apb_channel + 1}]] / $pin_dbu - 0.5}]
set_io_pin_constraint -region right:[format %.3f-%.3f $apb_bottom $apb_top] \
    -pin_names [pins_matching {apb_*}]

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Once the grid is built, its M5 and M7 straps end a few tenths of a micron
# inside the south and north edges, and the M6 straps inside the east edge,
# too far for the pin placer to see them over its slots. A pin under a strap
# can only be left sideways along the edge, where the pins stand one track
# apart, and the router then leaves shorts there. The straps' spans are kept
# free of pins.
set strap_margin 0.1
set edge_reach [expr {round(1.0 * $pin_dbu)}]
set keep_free {}
foreach net_name {VDD VSS} {
    set net [$pin_block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set x0 [format %.3f [expr {[$box xMin] / $pin_dbu - $strap_margin}]]
            set x1 [format %.3f [expr {[$box xMax] / $pin_dbu + $strap_margin}]]
            set y0 [format %.3f [expr {[$box yMin] / $pin_dbu - $strap_margin}]]
            set y1 [format %.3f [expr {[$box yMax] / $pin_dbu + $strap_margin}]]
            if {$layer in {M5 M7}} {
                if {[$box yMin] <= [$pin_die yMin] + $edge_reach} {
                    lappend keep_free -exclude bottom:$x0-$x1
                }
                if {[$box yMax] >= [$pin_die yMax] - $edge_reach} {
                    lappend keep_free -exclude top:$x0-$x1
                }
            } elseif {$layer eq "M6" && [$box xMax] >= [$pin_die xMax] - $edge_reach} {
                lappend keep_free -exclude right:$y0-$y1
            }
        }
    }
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 0 {*}$keep_free
