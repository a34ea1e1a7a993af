# Station partition: the specification's limits. Port budgets are derived in the
# partition's own configuration from the top's.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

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
name = ["rx_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk", "rx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# outline at RTL freeze: 3,049.92 by 498.96 um, at a start utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 1522000
