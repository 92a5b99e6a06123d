# ============================================================================
# floorplan.tcl  Die, slice and head macros, rows, taps and top pins
# ============================================================================

source flow/common/level.tcl
load_level top slow

read_verilog $build_dir/synth.v
link_design ahq
read_timing_setup constraints/ahq_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {round(ceil($value / $grid - 1e-6) * $grid * 1000.0) / 1000.0}
}
proc snap_down {value grid} {
    expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}
}
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Rows (0.27 um) and M4 tracks (0.048 um) both divide 2.16 um, so every slice
# row and the head start on that grid and the slice pins land on track. In x,
# 0.432 um holds sites, M3 and M5 tracks.
set y_grid 2.16
set x_grid 0.432

# Slices come in mirrored pairs, one pair to a row.
set slices [instances_of ahq_slice]
set rows   [expr {[llength $slices] / 2}]
if {$rows == 0 || [llength $slices] % 2 != 0} {
    error "floorplan: [llength $slices] instances of ahq_slice, not a whole number of pairs"
}

set slice_master [$db findMaster ahq_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set spine_width [expr {[snap_up [expr {$slice_width + 40.0}] $x_grid] - $slice_width}]
set spine_left  $slice_width
set spine_right [expr {$slice_width + $spine_width}]
set die_width   [expr {2 * $slice_width + $spine_width}]

# The channel between slice rows comes out between 9.0 and 11.2 um, below the
# 12 um limit.
set row_bottom {}
set y 0.0
for {set row 0} {$row < $rows} {incr row} {
    lappend row_bottom $y
    set y [snap_up [expr {$y + $slice_height + 9.0}] $y_grid]
}
set head_bottom [expr {[lindex $row_bottom end] + $slice_height}]
set die_height  [snap_up [expr {$head_bottom + 95.0}] $y_grid]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script
set_routing_layers -signal M2-M7 -clock M2-M7

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, head %.3f um" \
    $die_width $die_height $slice_width $slice_height $spine_width [expr {$die_height - $head_bottom}]]
puts "floorplan: slice rows at y = $row_bottom"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice k sits in row k/2. Even slices are west of the spine and mirrored, so
# both copies of a row face the spine with their pin edge.
foreach inst $slices {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no slice index in [$inst getName]"
    }
    set y [lindex $row_bottom [expr {$index / 2}]]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list 0.0 $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Head macros
# ----------------------------------------------------------------------------
# The batch former's macros stand in a row along the east end of the head,
# pins facing west toward its logic, each with an 8 um pin channel.
set pin_channel 8.0
set macro_bottom [snap_up [expr {$head_bottom + 4.0}] $y_grid]
set head_macros {}
set x [expr {$die_width - 2.0}]

foreach inst [instances_of fakeram_256x128] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [snap_down [expr {$x - $width}] $x_grid]
    place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation R0
    lappend head_macros $inst
    set x [expr {$x - $pin_channel}]
}

# The two narrow macros share one column, one above the other.
set y $macro_bottom
set column_left $x
foreach inst [instances_of fakeram7_256x32] {
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set column_left [snap_down [expr {$x - $width}] $x_grid]
    place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation R0
    lappend head_macros $inst
    set y [snap_up [expr {$y + $height}] $y_grid]
}
if {[llength $head_macros] != 4} {
    error "floorplan: expected 4 batch-former macros in the head, found [llength $head_macros]"
}

# Pin channels take repair buffers, but no logic from global placement.
foreach inst $head_macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    create_blockage -soft -region [list [expr {$left - $pin_channel}] [expr {[$box yMin] / double($dbu)}] \
                                        $left [expr {[$box yMax] / double($dbu)}]]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Below the head, rows stay only in the spine. The channels between slice rows
# carry wires alone, since their short rows would get no taps.
set row_halo 0.54
set spine_row_left  [expr {$spine_left + $row_halo}]
set spine_row_right [expr {$spine_right - $row_halo}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [um $head_bottom]} {
        continue
    }
    set site  [$row getSite]
    set sites [expr {int(($spine_row_right - $spine_row_left) / ([$site getWidth] / double($dbu)))}]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [um $spine_row_left] [lindex $origin 1] $orient HORIZONTAL $sites $pitch
}

# The first head rows sit against the last row of slices, so they keep a halo
# too.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/top/pins.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 1_floorplan
