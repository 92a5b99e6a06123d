# ============================================================================
# ahq_shift.sdc  Scan-shift constraints of the top
# ============================================================================

# Times in ps, loads in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000.0 [get_ports clk]
create_clock -name apb_clk  -period 10000.0 [get_ports apb_pclk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit's SRAM views are typical only, so their cells carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Core-clock ports
# ----------------------------------------------------------------------------
set scan_chains [llength [get_ports scan_in*]]
set apb_chain   [expr {$scan_chains - 1}]

set core_inputs [get_ports {ingress0_valid ingress0_data[*] ingress1_valid ingress1_data[*] \
                            ray_valid ray_op ray_id[*] ray_tmax[*] commit0_ready commit1_ready \
                            dispatch_ready result0_valid result0_data[*] result1_valid result1_data[*]}]
set core_outputs [get_ports {ingress0_ready ingress1_ready ray_ready \
                             commit0_valid commit0_data[*] commit1_valid commit1_data[*] \
                             dispatch_valid dispatch_data[*] result0_ready result1_ready}]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_inputs  [get_ports scan_in\[$chain\]]
    lappend core_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_edge -max 4000.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0    $core_inputs
set_output_delay {*}$core_edge -max 4000.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0    $core_outputs

# ----------------------------------------------------------------------------
# APB-clock ports
# ----------------------------------------------------------------------------
# The last chain holds the APB-domain registers.
set apb_inputs  [get_ports [list apb_psel apb_penable apb_pwrite apb_paddr\[*\] apb_pwdata\[*\] scan_in\[$apb_chain\]]]
set apb_outputs [get_ports [list apb_prdata\[*\] apb_pready apb_pslverr scan_out\[$apb_chain\]]]

set_input_delay  {*}$apb_edge -max 4000.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the port and enter a synchronizer, so they
# get a one-cycle bound instead of a port budget and no hold check.
set_max_delay 847.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# APB and core crossings
# ----------------------------------------------------------------------------
# The tester may run the two clocks from unrelated sources, so crossings keep
# the functional bound. Chains never cross, so these match only the paths
# that remain outside the scan muxes.
set_max_delay 847.0 -ignore_clock_latency \
    -from [all_registers -clock apb_clk] -to [all_registers -clock core_clk]
set_max_delay 847.0 -ignore_clock_latency \
    -from [all_registers -clock core_clk] -to [all_registers -clock apb_clk]
# Hold between unrelated clocks has no meaning, the bound above covers setup.
set_false_path -hold -from [all_registers -clock apb_clk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock apb_clk]
