# ============================================================================
# bump_grid.tcl  Supply bump grid and the straps under it
# ============================================================================

# Each rail has a bump every 50 um in x and y, and the VSS grid is moved by
# 25 um in both. The two grids together are centred on the die in x and
# placed as low as the pads allow in y, so that each rail gets 70 bumps and
# the lowest VSS row lies 33 um above the south edge, where the slices'
# register files draw most of their current. A bump is a 16 um pad, and only
# bumps whose pad lies inside the die feed this block.
set bump_pitch  50.0
set rail_offset 25.0
set pad_size    16.0

# M8 and M9 straps of 1.5 um leave the 1.0 um that the deck asks between
# straps wider than 1 um.
set strap_pitch 5.0
set strap_width 1.5

set die_box     [[ord::get_db_block] getDieArea]
set die_dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set die_width   [expr {[$die_box dx] / double($die_dbu)}]
set die_height  [expr {[$die_box dy] / double($die_dbu)}]

set bump_columns [expr {int(($die_width - $pad_size) / $rail_offset)}]
set vdd_bump_x0  [expr {($die_width - $bump_columns * $rail_offset) / 2.0}]
set vdd_bump_y0  [expr {$pad_size / 2.0}]

# On M9 a VDD bump sits midway between two VDD straps, so the VDD straps start
# half a strap pitch off the bump grid and VSS follows half a pitch on. On M8
# a VSS strap runs under each VSS bump and the lowest strap is VSS, which
# gives the south edge's VSS current the shortest way down.
set vdd_strap_x0 [expr {fmod($vdd_bump_x0 + $strap_pitch / 2.0, $strap_pitch)}]
set vss_strap_y0 [expr {fmod($vdd_bump_y0 + $rail_offset, $strap_pitch)}]
