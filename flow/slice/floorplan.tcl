# ==============================================================================
# floorplan.tcl   Slice outline, macros, pins and taps
# ==============================================================================

source flow/common/level.tcl
load_level slice slow

read_verilog $build_dir/synth.v
link_design ahq_slice
read_timing_setup constraints/ahq_slice_func.sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# East orientation: the spine lies to the west. The die is 1,896 sites by 720
# rows, and the core keeps 0.54 um on every side for the rails' ends.
set die_width  102.384
set die_height 194.4
set margin     0.54
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_script
set_routing_layers -signal M2-M5 -clock M2-M5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Macro x snaps to 0.432 um (sites and M5 tracks) and y to 0.048 um, which puts
# the macros' M4 pins on M4 tracks. All macros stay R0, pins to the west.
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set block [ord::get_db_block]
set record_macros {}
set list_macros   {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { lappend record_macros $inst }
        fakeregfile_128x64 { lappend list_macros $inst }
    }
}
set record_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $record_macros]
set list_macros   [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $list_macros]
if {[llength $record_macros] != 4 || [llength $list_macros] != 6} {
    error "expected 4 record and 6 list macros, found [llength $record_macros] and [llength $list_macros]"
}

# Record store: two blocks of two at the north-east and south-east corners,
# each macro with an 8 um pin channel on its west side.
set record_channel 8.0
lassign [macro_size [lindex $record_macros 0]] record_width record_height
set east_x [snap_down [expr {$core_right - $record_width}] 0.432]
set west_x [snap_down [expr {$east_x - $record_channel - $record_width}] 0.432]
set south_y [snap_up $core_bottom 0.048]
set north_y [snap_down [expr {$core_top - $record_height}] 0.048]
set record_sites [list \
    [list $west_x $south_y] [list $east_x $south_y] \
    [list $west_x $north_y] [list $east_x $north_y]]
foreach inst $record_macros site $record_sites {
    place_macro -macro_name [$inst getName] -location $site -orientation R0 -exact
}
set record_left [expr {$west_x - $record_channel}]

# List store: rows of three along the south and north edges of the west half,
# each macro with a 6 um pin channel on its west side.
set list_channel 6.0
lassign [macro_size [lindex $list_macros 0]] list_width list_height
set list_south_y [snap_up $core_bottom 0.048]
set list_north_y [snap_down [expr {$core_top - $list_height}] 0.048]
set list_sites {}
foreach row_y [list $list_south_y $list_north_y] {
    set x $core_left
    for {set column 0} {$column < 3} {incr column} {
        set x [snap_up [expr {$x + $list_channel}] 0.432]
        lappend list_sites [list $x $row_y]
        set x [expr {$x + $list_width}]
    }
}
if {$x > $record_left} {
    error "list rows reach the record pin channel"
}
foreach inst $list_macros site $list_sites {
    place_macro -macro_name [$inst getName] -location $site -orientation R0 -exact
}

foreach inst [concat $record_macros $list_macros] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A 1.08 um halo around every macro stays free of rows. Each pin channel gets a
# soft blockage, so global placement leaves it to the macro's wiring while
# repair can still place hold buffers beside the pins.
set macro_halo 1.08
proc soft_blockage {left bottom right top} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
}
foreach inst $record_macros {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    soft_blockage [expr {$left - $record_channel}] [ord::dbu_to_microns [$box yMin]] \
        [expr {$left - $macro_halo}] [ord::dbu_to_microns [$box yMax]]
}
foreach inst $list_macros {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    soft_blockage [expr {max($core_left, $left - $list_channel)}] [ord::dbu_to_microns [$box yMin]] \
        [expr {$left - $macro_halo}] [ord::dbu_to_microns [$box yMax]]
}

# Every east-west wire of the record store crosses the band between the two
# record blocks, where macros block M1 to M4 on both sides. A soft blockage
# keeps global placement out of it, so the band is left to those wires and to
# the buffers that repair puts there.
soft_blockage $record_left [expr {$south_y + $record_height + $macro_halo}] \
    $core_right [expr {$north_y - $macro_halo}]

# The list macros' pins sit every third M4 track, 0.024 um from the ends of
# their M4 supply bars. A via dropped onto such a pin from M5 breaks the M4
# end-of-line rules, so M5 is kept off a 0.2 um strip along their west edges
# and the pins are reached on M4 from the channel.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst $list_macros {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] - [ord::microns_to_dbu 0.05]}] [$box yMin] \
        [expr {[$box xMin] + [ord::microns_to_dbu 0.15]}] [$box yMax]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Taps every 20 um, closer than the kit's 30 um reach, so that the short rows
# between the list macros still get one.
tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin is on M4 on the west edge, inside the middle 140 um, the
# clock at mid-height. The input lanes take the south half, the links to the
# batch former, the commit link and the rest the north half.
set south_ports {row_ray_* row_cand0_* row_cand1_* row_credit}
set north_ports {rst_n scan_en scan_in* scan_out* res0_* res1_* res_credit note_* up_* commit_* event_pulse*}

proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}
set south_names [ordered_ports $south_ports]
set north_names [ordered_ports $north_ports]

# The pitch is the widest whole number of M4 tracks that fits all pins between
# the two rows of list macros, so no pin faces a macro or its pin channel.
set m4_pitch  0.048
set m4_offset 0.012
set band_low  [expr {max(($die_height - 140.0) / 2, $list_south_y + $list_height + $macro_halo)}]
set band_high [expr {min(($die_height + 140.0) / 2, $list_north_y - $macro_halo)}]
set pin_count [expr {[llength $south_names] + [llength $north_names] + 1}]
set half_band [expr {min($die_height / 2 - $band_low, $band_high - $die_height / 2)}]
set widest    [expr {max([llength $south_names], [llength $north_names])}]
set pin_pitch [expr {floor($half_band / $widest / $m4_pitch) * $m4_pitch}]
if {$pin_pitch < 2 * $m4_pitch} {
    error "pins need [expr {2 * $widest}] tracks and the band has room for fewer"
}
set clock_y   [expr {$m4_offset + round(($die_height / 2 - $m4_offset) / $m4_pitch) * $m4_pitch}]
set pin_size  {0.192 0.024}

place_pin -pin_name clk -layer M4 -location [list 0.096 $clock_y] -pin_size $pin_size
set y $clock_y
foreach name [lreverse $south_names] {
    set y [expr {$y - $pin_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size $pin_size
}
set lowest_pin $y
set y $clock_y
foreach name $north_names {
    set y [expr {$y + $pin_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.096 $y] -pin_size $pin_size
}
set highest_pin $y
puts [format "pins: %d at %.3f um pitch from y %.3f to %.3f, clock at %.3f" \
    $pin_count $pin_pitch $lowest_pin $highest_pin $clock_y]

set placed_ports [concat clk $south_names $north_names]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        error "port [get_full_name $port] has no pin place"
    }
}

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
report_design_area
save_stage 1_floorplan
