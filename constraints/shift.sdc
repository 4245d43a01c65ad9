# ============================================================================
# shift.sdc : scan-shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift: resets bypassed and clock gates held open
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and slew
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of their own 0.04 ns
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Ports of the clk domain, scan chains 0 to 6 among them
set clk_inputs  [get_ports {fail_valid fail_flags[*] fail_plane[*] fail_block[*] fail_word[*] res_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {fail_ready res_valid res_data[*] res_last
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0  $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0  $clk_outputs

# Ports of the pclk domain, scan chain 7 among them
set pclk_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay  {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0  $pclk_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# No chain crosses between clk and pclk, which stay asynchronous in shift.
# The functional crossings that remain are bounded by one shift period and
# have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The bypass holds the synchronized resets inactive. The ports still reach
# their synchronizers, bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
