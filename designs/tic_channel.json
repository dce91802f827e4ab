{
  "top": "tic_channel",
  "files": [
    "rtl/tic_pkg.sv",
    "rtl/tic_accumulator.sv",
    "rtl/tic_channel_control.sv",
    "rtl/tic_channel_input.sv",
    "rtl/tic_coefficients.sv",
    "rtl/tic_correct.sv",
    "rtl/tic_clock_gate.sv",
    "rtl/tic_sine_table.sv",
    "rtl/tic_correlator.sv",
    "rtl/tic_fir.sv",
    "rtl/tic_sram_2p_512x32.sv",
    "rtl/tic_turn.sv",
    "rtl/tic_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 8.403, "target_ns": 8.403}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "bench": {
    "top": "tic_channel_tb",
    "files": ["tests/tic_channel_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload +lane=0", "+lane=0", "+lane=1", "+lane=2", "+lane=3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tic_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tic_channel/config.mk", "sdc": ["constraints/tic_channel_flow.sdc"]},
  "goal": {"figure": "bench_msps_h", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
