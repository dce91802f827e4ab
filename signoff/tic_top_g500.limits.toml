kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 8.0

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
name = "clk_adc_h"
modes = ["func_h", "func_l"]
period_ns = 8.005

[[timing.clock]]
name = "clk_adc_l"
modes = ["func_h", "func_l"]
period_ns = 11.357

[[timing.clock]]
name = "clk_smp"
modes = ["func_h"]
period_ns = 8.005

[[timing.clock]]
name = "clk_smp"
modes = ["func_l"]
period_ns = 11.357

[[timing.clock]]
name = "clk_apb"
modes = ["func_h", "func_l"]
period_ns = 20.0

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["func_h"]
input_ns = [0.6, 3.4]
against = "pin"

[[timing.port]]
name = "adc_*"
modes = ["func_l"]
input_ns = [0.6, 4.5]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func_h"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "out_*"
modes = ["func_l"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "apb_*"
modes = ["func_h", "func_l"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "stat_*"
modes = ["func_h", "func_l"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_msps_h"
min = 499.6

[[goal]]
figure = "bench_msps_l"
min = 352.2

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 8200000
