# Drumlin-TAS top level: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.632
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk", "rx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[goal]]
figure = "bench_full_rate_pct"
min = 100.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 13

# outline at RTL freeze: 3,400.32 by 2,079.0 um, with the stations at their start utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 7070000
