# ==============================================================================
# synth.tcl   Synthesis script for gatesyn
# ==============================================================================

# Inputs from make: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC and SYNTH_OUT, and for a
# level that holds hardened blocks SYNTH_BLACKBOX and SYNTH_EXTRA_LIBS.
set top       $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : {}}]
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : {}}]
file mkdir $out_dir

source flow/common/platform.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Macro and block Liberty is in ns and pF, so it is read last and the cells' ps
# and fF stay the units of the run.
set_thread_count 4
foreach lib [concat $cell_libs(slow) $macro_libs $extra_libs] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity so that the layout's netlist can be
# proved against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The stages guide the equivalence check through the netlist that this run writes.
synthesize -effort medium -stages $out_dir/stages

report_results               > $out_dir/synth_results.rpt
report_cell_usage            > $out_dir/synth_cells.rpt
report_design_area           > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
