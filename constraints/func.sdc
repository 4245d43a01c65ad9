# ============================================================================
# func.sdc : functional-mode constraints of both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The clk period comes from the environment: 12.0 ns at 83.3 MHz and 10.0 ns
# at 100 MHz, set by each sign-off configuration's mode and by the layout
# flow, which builds every layout at 10.0 ns. The crossing and rst_n bounds
# follow it. With LAYOUT_SCAN_FREE at 1, as the layout reads the file,
# scan_en and test_mode stay free so that hold is repaired on the shift
# paths, and the scan ports get small budgets in place of the bound below.
if {![info exists ::env(CLK_PERIOD_NS)] || ![string is double -strict $::env(CLK_PERIOD_NS)]} {
    error "func.sdc: CLK_PERIOD_NS is not set to a period in ns"
}
set clk_period $::env(CLK_PERIOD_NS)
set scan_free  [expr {[info exists ::env(LAYOUT_SCAN_FREE)] && $::env(LAYOUT_SCAN_FREE) eq "1"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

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
if {!$scan_free} {
    # Functional mode: scan shift off, so every scan flop takes its D input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset bypass off and clock gates on their own enables
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no flop takes its scan input, so the scan inputs are held at 0
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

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

# Fail stream
set fail_inputs  [get_ports {fail_valid fail_flags[*] fail_plane[*] fail_block[*] fail_word[*]}]
set fail_outputs [get_ports fail_ready]
set_input_delay  {*}$clk_outside -max 4.8 $fail_inputs
set_input_delay  {*}$clk_outside -min 0.0 $fail_inputs
set_output_delay {*}$clk_outside -max 4.8 $fail_outputs
set_output_delay {*}$clk_outside -min 0.0 $fail_outputs

# Result stream
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay  {*}$clk_outside -max 6.0 $result_inputs
set_input_delay  {*}$clk_outside -min 0.0 $result_inputs
set_output_delay {*}$clk_outside -max 6.0 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# APB
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

if {$scan_free} {
    # Test controls
    # Both settle long before a shift or capture edge, so a small outside
    # share leaves the scan-enable and test-mode trees most of a cycle.
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay  {*}$clk_outside -max 2.0 $test_inputs
    set_input_delay  {*}$clk_outside -min 0.0 $test_inputs

    # Scan ports
    # The chain ends can lie anywhere in the block, so the outside share is small.
    set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set pclk_scan_inputs  [get_ports {scan_in[7]}]
    set pclk_scan_outputs [get_ports {scan_out[7]}]
    set_input_delay  {*}$clk_outside  -max 2.0 $clk_scan_inputs
    set_input_delay  {*}$clk_outside  -min 0.0 $clk_scan_inputs
    set_output_delay {*}$clk_outside  -max 2.0 $clk_scan_outputs
    set_output_delay {*}$clk_outside  -min 0.0 $clk_scan_outputs
    set_input_delay  {*}$pclk_outside -max 2.0 $pclk_scan_inputs
    set_input_delay  {*}$pclk_outside -min 0.0 $pclk_scan_inputs
    set_output_delay {*}$pclk_outside -max 2.0 $pclk_scan_outputs
    set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs
} else {
    # Scan ports
    # The specification gives scan outputs no functional budget. A bound keeps
    # the last flop of each chain timed to its port.
    set_max_delay 10.0 -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every path between them is a handshake
# request into a synchronizer or data held for the whole handshake, so it is
# bounded by one period of the faster clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted at once and released through its own synchronizer.
# Its spread from the port is bounded by one period of its clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
