# ==============================================================================
# power.tcl   Slice power grid: rails, straps, macro hookup
# ==============================================================================

source flow/common/level.tcl
load_level slice slow
open_stage 1_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M3 straps tie the rails together between
# the M5 straps, and the M5 straps carry the supply pins for the top's M6 grid.
# M5 runs at 2.7 um, half the stock pitch: at 5.4 um the placed slice dropped
# 0.89% at the timer's default activity, against its 0.5% share, and at 2.7 um 0.60%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.234 -pitch 5.4 -offset 2.700
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.212
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M5}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width, so the M5 straps
# that pass over each macro drop straight onto them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_power
