# pcc_demap: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 110000                      # planned size corrected to the frozen RTL: 108,537 cells at two lanes (run r20)

[limits]
ir_drop_pct = 1.6                   # 2% per rail at 1.25 x the peak workload, at 1.0 x

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grids on Metal5 and TopMetal1, taps on TopMetal2

# Clocks, by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func_on", "func_off"]
period_ns = 7.299                   # 137 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func_on", "func_off", "shift"]
period_ns = 40.0                    # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.22]

# Port budgets, by interface

[[timing.port]]
name = ["rx_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["rep_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["dem_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["llr_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["bus_in_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["bus_out_*"]
modes = ["func_on", "func_off"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["ring_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]              # 40% of the shift period
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 3.65]              # power control and test ports: half the core period
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput

[[goal]]
figure = "bench_cycles_per_sample"  # FIGURE cycles_per_sample from the workload run
max = 4.0

# Outline

[[goal]]
figure = "die_area_um2"             # 2:1 outline at 53% utilization, within one point either way
min = 4.77e6                        # 54% of the routed cells and macros of run r19 (2.468 mm2), 20.16 x 22.68 um margins
max = 4.95e6                        # 52%
