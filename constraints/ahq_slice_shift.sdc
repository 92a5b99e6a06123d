# ==============================================================================
# ahq_slice_shift.sdc   Slice constraints, scan shift mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds scan_en high: every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their own delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20   [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Functional links at the shift clock
# ------------------------------------------------------------------------------
set link_inputs [get_ports {row_ray_* row_cand0_* row_cand1_* res0_* res1_* note_* up_credit commit_credit rst_n}]
set_input_delay {*}$outside -max 4000 $link_inputs
set_input_delay {*}$outside -min 20   $link_inputs

set link_outputs [get_ports {up_valid up_cancel up_ray* up_slot* up_record* commit_valid commit_ray* commit_record* row_credit res_credit event_pulse*}]
set_output_delay {*}$outside -max 4000 $link_outputs
set_output_delay {*}$outside -min 0    $link_outputs
