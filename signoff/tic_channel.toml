include = "signoff/tic_channel.limits.toml"
design = "designs/tic_channel.json"

[files]
synth = "build/tic_channel/1_synth.v"
odb = "build/tic_channel/6_final.odb"
gds = "build/tic_channel/6_final.gds"

[[mode]]
name = "func_h"
sdc = ["constraints/tic_channel_func_h.sdc"]

[[mode]]
name = "func_l"
sdc = ["constraints/tic_channel_func_l.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tic_channel_scan_shift.sdc"]

# Port budgets
# Each port meets a top register one clk_smp cycle away, and the cycle is split at the partition pin: half the
# period on each side for data, and 40% outside for the reset, whose tree inside reaches every flop.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["smp_*", "chan_id", "cfg_*", "scan_in"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["cor_*", "bin_*", "scan_out"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "rst_smp_n"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_en"
modes = ["scan_shift"]
input_pct = [0.0, 60.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis, and the RTL ties scan_out low and leaves scan_in unread; functional operation holds both test pins low, as the functional modes' case analysis does"
