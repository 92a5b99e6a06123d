# ============================================================================
# power.tcl  Power grid from the M9 bumps to slices and rails
# ============================================================================

source flow/common/level.tcl
load_level top slow
open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
source flow/top/bump_grid.tcl
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $vss_strap_y0 \
    -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $vdd_strap_x0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices bring their supply on M5 straps. The top's M6 straps cross them
# every 5.4 um and drop onto each one.
define_pdn_grid -name slices -macro -cells ahq_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# ----------------------------------------------------------------------------
# Head macros
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars, reached by the M5 straps that pass over them.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
