kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[timing.clock]]
name = "*"
modes = ["func_h"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func_l"]
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func_h"]
period_ns = 8.005

[[timing.clock]]
name = "clk_smp"
modes = ["func_l"]
period_ns = 11.357

[[timing.clock]]
name = "clk_smp"
modes = ["scan_shift"]
period_ns = 40.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1345000
