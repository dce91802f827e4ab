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
    "top": "tic_top_tb",
    "files": [
      "rtl/tic_sync.sv",
      "rtl/tic_apb_bridge.sv",
      "rtl/tic_apb_slave.sv",
      "rtl/tic_capture_clock.sv",
      "rtl/tic_capture.sv",
      "rtl/tic_clock_mux.sv",
      "rtl/tic_cordic.sv",
      "rtl/tic_sram_1p_256x32.sv",
      "rtl/tic_sram_1p_256x48.sv",
      "rtl/tic_sram_1p_256x64.sv",
      "rtl/tic_delay_table.sv",
      "rtl/tic_divider.sv",
      "rtl/tic_multiplier.sv",
      "rtl/tic_solver.sv",
      "rtl/tic_estimator.sv",
      "rtl/tic_output.sv",
      "rtl/tic_registers.sv",
      "rtl/tic_reset_sync.sv",
      "rtl/tic_scan_clock_mux.sv",
      "rtl/tic_top.sv",
      "tb/tic_tb_pkg.sv",
      "tb/tic_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=band_switch",
      "+test=converge_gain",
      "+test=converge_bunches",
      "+test=converge_train",
      "+test=unbalanced",
      "+test=apply_step",
      "+test=impulse",
      "+test=band_abort",
      "+test=apb_reset",
      "+test=smp_reset",
      "+test=resets_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tic_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tic_channel/config.mk", "sdc": ["constraints/tic_channel_flow.sdc"]},
  "goal": {"figure": "bench_msps_h", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
