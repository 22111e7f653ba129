# ============================================================================
# pcc_demap_func_tree.sdc
# Functional bounds that count from the built clock tree, read after
# pcc_demap_func.sdc in both functional modes
# ============================================================================

# While pwr_iso_en is high, pwr_sw_rst_n asserts the canceller's clk_ring
# reset at once, so pwr_iso_en reaches clk_ring registers through that
# asynchronous assertion (pcc_demap ports and registers, section 4.2). Like
# every crossing it is bounded to one core period from its launching edge.
# The port's input delay counts from the core registers' mean clock arrival,
# which -ignore_clock_latency leaves in the arrival, so the bound counts from
# that arrival too. Before the tree the arrival is 0 and the bound is the
# crossing bound of pcc_demap_func.sdc. A session with several corners takes
# the slow corner's arrival, where the bound is tightest.
if {[catch {mean_clock_arrival clk_core} core_arrival]} {
    set core_arrival [mean_clock_arrival clk_core slow]
}
set_max_delay [expr {7.299 + $core_arrival}] -ignore_clock_latency \
    -from [get_ports pwr_iso_en] -to [get_clocks clk_ring]

# The scan inputs' input delay counts from the same arrival, so their
# crossing bound into clk_ring registers counts from it too.
set_max_delay [expr {7.299 + $core_arrival}] -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_clocks clk_ring]
