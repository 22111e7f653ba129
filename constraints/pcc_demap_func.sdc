# ============================================================================
# pcc_demap_func.sdc
# Functional constraints, canceller on and off
# ============================================================================

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
    set mode $::MODE
} else {
    set mode func_on
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The ring clock has no fixed phase to the core clock. Each crossing passes
# a synchronizer or a qualified register, so its delay is bounded to one core
# period and it is not timed as a synchronous path.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Functional modes hold scan off.
set_case_analysis 0 [get_ports scan_en]
# Functional modes hold test logic off.
set_case_analysis 0 [get_ports test_mode]
if {$mode eq "func_off"} {
    # The canceller is isolated in this mode.
    set_case_analysis 1 [get_ports pwr_iso_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
# Received samples
set_input_delay  {*}$core -max 3.3  [get_ports {rx_valid rx_data[*] rx_tag[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {rx_valid rx_data[*] rx_tag[*]}]

# Replica symbols
set_input_delay  {*}$core -max 2.9  [get_ports {rep_valid rep_data[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core -max 2.9  [get_ports rep_ready]
set_output_delay {*}$core -min 0.0  [get_ports rep_ready]

# Demodulator samples and symbols
set_input_delay  {*}$core -max 3.65 [get_ports {dem_sym_valid dem_sym_data[*] dem_sym_tag[*] dem_sym_last}]
set_input_delay  {*}$core -min 0.0  [get_ports {dem_sym_valid dem_sym_data[*] dem_sym_tag[*] dem_sym_last}]
set_output_delay {*}$core -max 3.65 [get_ports {dem_smp_valid dem_smp_data[*] dem_smp_tag[*] dem_sym_ready}]
set_output_delay {*}$core -min 0.0  [get_ports {dem_smp_valid dem_smp_data[*] dem_smp_tag[*] dem_sym_ready}]

# LLRs
set_input_delay  {*}$core -max 3.3  [get_ports llr_ready]
set_input_delay  {*}$core -min 0.0  [get_ports llr_ready]
set_output_delay {*}$core -max 3.3  [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$core -min 0.0  [get_ports {llr_valid llr_data[*] llr_last}]

# Through bus
set_input_delay  {*}$core -max 2.6  [get_ports {bus_in_data[*] bus_in_valid bus_in_side[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {bus_in_data[*] bus_in_valid bus_in_side[*]}]
set_output_delay {*}$core -max 2.6  [get_ports {bus_out_data[*] bus_out_valid bus_out_side[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {bus_out_data[*] bus_out_valid bus_out_side[*]}]

# Power control and test
set_input_delay  {*}$core -max 3.65 [get_ports {pwr_iso_en scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {pwr_iso_en scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 3.65 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# clk_ring interface
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Resets assert asynchronously and release through synchronizers, so their
# ports are bounded to one core period and not timed against a clock edge.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n pwr_sw_rst_n}]
# Hold has no meaning on an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n pwr_sw_rst_n}]
