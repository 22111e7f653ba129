# ============================================================================
# pcc_demap_shift.sdc
# Scan shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Chains never mix the two clocks, so any path between them is functional
# only. It is bounded to a quarter of the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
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
# Shift holds scan enable on.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test mode on, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Chains 3 and 7 shift on clk_ring, so their scan ports are timed on it,
# setup and hold, as the ring ports are.
set reset_ports [get_ports {rst_core_n rst_ring_n pwr_sw_rst_n}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3] scan_out[7]}]
set core_inputs  {}
set core_outputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_core|clk_ring|rst_core_n|rst_ring_n|pwr_sw_rst_n|ring_in_.*|scan_in\[[37]\])$} [get_full_name $port]]} {
        lappend core_inputs $port
    }
}
foreach port [all_outputs] {
    if {![regexp {^(ring_out_.*|scan_out\[[37]\])$} [get_full_name $port]]} {
        lappend core_outputs $port
    }
}

set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs
set_input_delay  {*}$ring -max 16.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# Core-side ports that reach clk_ring registers (pwr_iso_en and scan_en)
# are bounded to one shift period from the launching edge, counted from
# clk_core's mean arrival as the input delay is, since the quarter period of
# the register crossings lies below the ports' own 16 ns budgets. No
# clk_ring register drives a core-side output.
if {[catch {mean_clock_arrival clk_core} core_arrival]} {
    set core_arrival [mean_clock_arrival clk_core slow]
}
set_max_delay [expr {40.0 + $core_arrival}] -ignore_clock_latency \
    -from $core_inputs -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Resets reach the flops directly in test mode and are held inactive during
# shift, so they are bounded and not timed against a clock edge.
set_max_delay 16.0 -ignore_clock_latency -from $reset_ports
# Hold has no meaning on an asynchronous assertion.
set_false_path -hold -from $reset_ports
