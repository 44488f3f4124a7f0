# ============================================================================
# edrx_shift.sdc : scan shift mode constraints
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the margin.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------- mode
# Test mode opens every clock gate and holds both synchronized resets released.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flip-flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rx_*]

# The run-time SRAM view holds every SRAM input to 0.07 ns in place of the
# 0.04 ns that its Liberty gives some of them, and this bound holds the rest.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ---------------------------------------------------------------- south: scan
# Chains 0 to 14 hold the clk registers, chain 15 the pclk registers.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set pclk_scan_in  [get_ports {scan_in[15]}]
set pclk_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_edge  -max 16.0 $clk_scan_in
set_input_delay  {*}$clk_edge  -min 0.0  $clk_scan_in
set_output_delay {*}$clk_edge  -max 16.0 $clk_scan_out
set_output_delay {*}$clk_edge  -min 0.0  $clk_scan_out
set_input_delay  {*}$pclk_edge -max 16.0 $pclk_scan_in
set_input_delay  {*}$pclk_edge -min 0.0  $pclk_scan_in
set_output_delay {*}$pclk_edge -max 16.0 $pclk_scan_out
set_output_delay {*}$pclk_edge -min 0.0  $pclk_scan_out

# ---------------------------------------------------------------- west, east and north
# Functional ports keep their budgets at the shift clocks, so that every
# output stays constrained while the chains shift.
set sample_ports [get_ports {sample_valid sample_energy[*]}]
set_input_delay  {*}$clk_edge -max 3.8 $sample_ports
set_input_delay  {*}$clk_edge -min 0.0 $sample_ports

set result_ports [get_ports rx_*]
set_output_delay {*}$clk_edge -max 4.8 $result_ports
set_output_delay {*}$clk_edge -min 0.0 $result_ports

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 11.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $apb_inputs
set_output_delay {*}$pclk_edge -max 11.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0  $apb_outputs

# ---------------------------------------------------------------- resets
# rst_n and presetn still reach the reset synchronizers' own flip-flops
# asynchronously in test mode, so they keep their bound of one clk period
# and no hold check.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 9.615 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- clk and pclk crossings
# The shift clocks stay asynchronous, and the functional crossings remain in
# the netlist. Every crossing between clk and pclk ends in the configuration
# and status crossings, at a synchronizer's first stage (sync_meta) or at a
# held word that a synchronized request qualifies.
set crossing_names "full_name =~ u_cfg_sync.* || full_name =~ u_status_sync.*"
set register_inputs "direction == input && is_register_clock == 0"
set clk_crossing [get_pins -of_objects [all_registers -clock clk -cells] \
    -filter "$register_inputs && ($crossing_names)"]
set pclk_crossing [get_pins -of_objects [all_registers -clock pclk -cells] \
    -filter "$register_inputs && ($crossing_names)"]

# pclk to clk: each crossing bit is bounded to one clk period, so that the
# synchronizer's settling time and the held word's skew stay within a cycle,
# and no hold check applies between unrelated clocks.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks pclk] -to $clk_crossing
set_false_path -hold -from [get_clocks pclk] -to $clk_crossing

# clk to pclk: status toggles, held status words, the acknowledge and the
# core reset level, bounded likewise.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to $pclk_crossing
set_false_path -hold -from [get_clocks clk] -to $pclk_crossing
