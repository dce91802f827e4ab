include = "signoff/tic_top.limits.toml"
design = "designs/tic_top.json"

# The top's layout checks read four routed partitions flat, so every tool gets four times its time-out
patience = 4

# Views of the routed partition; CI points this at the placed partition's views
[vars]
views = "build/tic_channel"

[files]
synth = "build/tic_top/1_synth.v"
odb = "build/tic_top/6_final.odb"
gds = "build/tic_top/6_final.gds"

[[mode]]
name = "func_h"
sdc = ["constraints/tic_top_func_h.sdc"]

[[mode]]
name = "func_l"
sdc = ["constraints/tic_top_func_l.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tic_top_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tic_channel"
lef = "$views/tic_channel.lef"
gds = "build/tic_channel/6_final.gds"
lib = { slow = "$views/tic_channel_slow.lib", typical = "$views/tic_channel_typ.lib", fast = "$views/tic_channel_fast.lib" }

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_apb_n"]
modes = ["func_h", "func_l"]
reason = "both reset pins are asynchronous and each reaches every domain that it clears through a reset synchronizer, which releases it on the second clock edge after the pin. A single pin is asserted on the first clock edge after the pin, so every register that the other reset keeps sees its sources clear just after that edge and never between edges. A reset of both stops clk_smp and clears the last stages at once, and it keeps only the harmonic lists and the delay table: the registers ahead of their SRAMs are cleared from u_reset_smp's edge copy of its last stage, which samples the last stage, which both_reset_n does not clear, and which asserts at a clk_smp edge, one edge after the last stage under rst_smp_n alone, so the SRAM input registers sample only registers that change at a clk_smp edge, whatever the order of the pins. make check-reset-crossings-tic_top checks each pin alone and both together; that the last stage's clear reaches the copy before the clears through the reset tree reach the registers that the copy clears is a timing premise"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_apb_n"]
modes = ["scan_shift"]
reason = "test_mode passes the reset pins around the reset synchronizers, so that the tester controls every reset directly"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/request_toggle", "u_bridge/acknowledge_toggle"]
reason = "request and acknowledge toggles of the bridge's handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge/held_*", "u_bridge/access_rdata*"]
reason = "request fields and response held stable while a request is open, taken when the synchronized toggle changes"

# Status
[[crossing]]
scheme = "synchroniser"
from = ["u_registers/band", "u_registers/status_busy", "u_registers/status_marker_error"]
to = ["u_apb_slave/u_sync_*"]
reason = "band, busy and marker error flags read by the APB slave through two-flop synchronizers"

# Band clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_registers/band"]
to = ["u_band_mux/u_sync_*"]
reason = "band select taken by the band clock mux's own falling-edge synchronizers, which meet another clock only in scan_shift, where the band mux is held at H and the register runs on clk_scan"

# Scan inputs outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func_h", "func_l"]
reason = "scan inputs matter only in shift, and in the functional modes scan_en is low, so no flop selects them"

# Functional inputs in shift
[[crossing]]
scheme = "other"
from = ["adc_*", "apb_*"]
modes = ["scan_shift"]
reason = "while scan_en is high every flop loads its scan input, so nothing from the functional inputs is captured in shift"

# Assertions bound to the SRAM macros, the clock gates and the solver's multiplier. The design check keeps binds out
# of the design's own bench, so they stand beside it.
[[extra_bench]]
top = "tic_top_tb"
files = ["tb/tic_tb_pkg.sv", "tb/tic_top_tb.sv", "tb/tic_sram_checks.sv", "tb/tic_clock_gate_checks.sv",
  "tb/tic_multiplier_checks.sv"]
plusargs = ["+test=impulse", "+test=converge_gain"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis, and the RTL ties scan_out low and leaves scan_in unread; functional operation holds both test pins low, as the functional modes' case analysis does"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable"]
reason = "the specification ignores PPROT, and the slave starts each transfer in the setup phase, so PENABLE adds nothing"

