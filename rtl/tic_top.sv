// Thuban-TIC top level

module tic_top
  import tic_pkg::*;
(
  input  logic                   clk_adc_h,
  input  logic                   clk_adc_l,
  input  logic [47:0]            adc_data,
  input  logic                   adc_marker,
  output logic [63:0]            out_data,
  output logic                   out_marker,
  output logic                   out_clk,
  input  logic                   clk_apb,
  input  logic                   rst_apb_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   stat_band,
  output logic                   stat_busy,
  output logic                   stat_marker_error,
  output logic                   stat_smp_reset,
  input  logic                   rst_smp_n,
  input  logic                   clk_scan,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic        band_clock;
  logic        clk_smp;
  logic        apb_clock;
  logic        both_reset_n;
  logic        both_reset_adc_h_n;
  logic        both_reset_adc_l_n;
  logic        both_reset_band_n;
  logic        both_reset_scan_n;
  logic        both_reset_smp_n;
  logic        smp_reset_n;
  logic        smp_edge_reset_n;
  logic        apb_reset_smp_n;
  logic        apb_reset_n;
  logic        smp_reset_apb_n;

  // Sample stream
  logic [47:0] smp_data;
  logic        smp_marker;
  logic [63:0] cor_data;
  logic        cor_marker;
  logic        marker_early;
  logic        marker_missing;

  // Register access
  logic        bridge_start;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        status_busy;
  logic        status_marker_error;

  // Estimator configuration and status
  logic        band;
  logic        cal_enable;
  logic        fill_balanced;
  logic [10:0] turns_h;
  logic [10:0] turns_l;
  logic [10:0] turns_active;
  logic [4:0]  turn_log2;
  logic [5:0]  harmonic_last;
  logic [7:0]  threshold;
  logic [3:0]  shift_gain;
  logic [3:0]  shift_skew;
  logic [3:0]  shift_offset;
  logic [9:0]  empty_first;
  logic [10:0] empty_count;
  logic        apply_request;
  logic        est_request;
  logic        est_write;
  logic [15:0] est_addr;
  logic [31:0] est_wdata;
  logic [3:0]  est_strb;
  logic        est_done;
  logic [31:0] est_rdata;
  logic        busy;
  logic        loader_busy;
  logic        marker_error;
  logic [15:0] measure_count;
  logic [7:0]  abort_count;

  // Partition configuration and results
  logic [3:0]        cfg_write;
  logic [4:0]        cfg_addr;
  logic [23:0]       cfg_data;
  logic [2:0]        cfg_command;
  logic [3:0]        bin_valid;
  logic [3:0][31:0]  bin_re;
  logic [3:0][31:0]  bin_im;
  logic [3:0]        bin_busy;
  logic [3:0]        bin_ready;
  logic [3:0]        bin_error;

  // Combine the resets for band, turn lengths and clock muxes
  // This reset is asserted only while both reset pins are low, so that neither alone changes the sample clock.
  // It stops clk_smp, so it also clears the single-pin synchronizers at once.
  assign both_reset_n = rst_smp_n || rst_apb_n;

  // Synchronize the clock mux resets
  tic_reset_sync u_reset_both_adc_h (
    .clk(clk_adc_h),
    .rst_in_n(both_reset_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(both_reset_adc_h_n),
    .rst_edge_n()
  );

  tic_reset_sync u_reset_both_adc_l (
    .clk(clk_adc_l),
    .rst_in_n(both_reset_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(both_reset_adc_l_n),
    .rst_edge_n()
  );

  tic_reset_sync u_reset_both_band (
    .clk(band_clock),
    .rst_in_n(both_reset_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(both_reset_band_n),
    .rst_edge_n()
  );

  tic_reset_sync u_reset_both_scan (
    .clk(clk_scan),
    .rst_in_n(both_reset_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(both_reset_scan_n),
    .rst_edge_n()
  );

  // Select the band clock
  tic_clock_mux u_band_mux (
    .clk_a(clk_adc_h),
    .clk_b(clk_adc_l),
    .rst_a_n(both_reset_adc_h_n),
    .rst_b_n(both_reset_adc_l_n),
    .select(band),
    .clk_out(band_clock)
  );

  // Select the scan clock in test mode
  tic_clock_mux u_test_mux (
    .clk_a(band_clock),
    .clk_b(clk_scan),
    .rst_a_n(both_reset_band_n),
    .rst_b_n(both_reset_scan_n),
    .select(test_mode),
    .clk_out(clk_smp)
  );

  // Run the APB side on the scan clock in test mode
  tic_scan_clock_mux u_apb_clock_mux (
    .clk_func(clk_apb),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(apb_clock)
  );

  // Synchronize the sample clock resets
  // A single pin takes effect on the first edge after it asserts, so a register that the other reset keeps never
  // samples logic that is part way through its clear.
  // The edge copy asserts on a clk_smp edge under a reset of both as well, for the registers ahead of the harmonic list
  // and delay table macros, so that their input flops never take an entry or data that a clear has changed in part.
  // It samples the last stage, so under rst_smp_n alone it asserts and releases one edge after the last stage.
  tic_reset_sync #(
    .EDGE_COPY(1'b1)
  ) u_reset_smp (
    .clk(clk_smp),
    .rst_in_n(rst_smp_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(smp_reset_n),
    .rst_edge_n(smp_edge_reset_n)
  );

  tic_reset_sync u_reset_apb_smp (
    .clk(clk_smp),
    .rst_in_n(rst_apb_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_smp_n),
    .rst_edge_n()
  );

  tic_reset_sync u_reset_both_smp (
    .clk(clk_smp),
    .rst_in_n(both_reset_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(both_reset_smp_n),
    .rst_edge_n()
  );

  // Synchronize the APB clock resets
  tic_reset_sync u_reset_apb (
    .clk(apb_clock),
    .rst_in_n(rst_apb_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n),
    .rst_edge_n()
  );

  tic_reset_sync u_reset_smp_apb (
    .clk(apb_clock),
    .rst_in_n(rst_smp_n),
    .rst_hold_n(both_reset_n),
    .test_mode(test_mode),
    .rst_out_n(smp_reset_apb_n),
    .rst_edge_n()
  );

  // Capture and broadcast the samples
  tic_capture u_capture (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .test_mode(test_mode),
    .adc_data(adc_data),
    .adc_marker(adc_marker),
    .smp_data(smp_data),
    .smp_marker(smp_marker)
  );

  // Check the broadcast marker
  tic_turn u_turn (
    .clk(clk_smp),
    .rst_n(smp_reset_n),
    .marker(smp_marker),
    .buckets(turns_active),
    .bucket(),
    .turn_start(),
    .marker_early(marker_early),
    .marker_missing(marker_missing)
  );

  // Correct each lane
  tic_channel u_channel0 (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .chan_id(2'd0),
    .smp_data(smp_data),
    .smp_marker(smp_marker),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .cor_data(cor_data[15:0]),
    .cor_marker(cor_marker),
    .bin_valid(bin_valid[0]),
    .bin_re(bin_re[0]),
    .bin_im(bin_im[0]),
    .bin_busy(bin_busy[0]),
    .bin_ready(bin_ready[0]),
    .bin_error(bin_error[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6])
  );

  tic_channel u_channel1 (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .chan_id(2'd1),
    .smp_data(smp_data),
    .smp_marker(smp_marker),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .cor_data(cor_data[31:16]),
    .cor_marker(),
    .bin_valid(bin_valid[1]),
    .bin_re(bin_re[1]),
    .bin_im(bin_im[1]),
    .bin_busy(bin_busy[1]),
    .bin_ready(bin_ready[1]),
    .bin_error(bin_error[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12])
  );

  tic_channel u_channel2 (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .chan_id(2'd2),
    .smp_data(smp_data),
    .smp_marker(smp_marker),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .cor_data(cor_data[47:32]),
    .cor_marker(),
    .bin_valid(bin_valid[2]),
    .bin_re(bin_re[2]),
    .bin_im(bin_im[2]),
    .bin_busy(bin_busy[2]),
    .bin_ready(bin_ready[2]),
    .bin_error(bin_error[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18])
  );

  tic_channel u_channel3 (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .chan_id(2'd3),
    .smp_data(smp_data),
    .smp_marker(smp_marker),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .cor_data(cor_data[63:48]),
    .cor_marker(),
    .bin_valid(bin_valid[3]),
    .bin_re(bin_re[3]),
    .bin_im(bin_im[3]),
    .bin_busy(bin_busy[3]),
    .bin_ready(bin_ready[3]),
    .bin_error(bin_error[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:24]),
    .scan_out(scan_out[29:24])
  );

  // Register the corrected stream
  tic_output u_output (
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .cor_data(cor_data),
    .cor_marker(cor_marker),
    .out_data(out_data),
    .out_marker(out_marker),
    .out_clk(out_clk)
  );

  // Tie the top scan chains, stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Serve the APB bus
  tic_apb_slave u_apb_slave (
    .clk_apb(apb_clock),
    .rst_apb_n(apb_reset_n),
    .rst_smp_apb_n(smp_reset_apb_n),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[15:2]),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bridge_start(bridge_start),
    .bridge_done(bridge_done),
    .bridge_rdata(bridge_rdata),
    .status_band(band),
    .status_busy(status_busy),
    .status_marker_error(status_marker_error),
    .stat_band(stat_band),
    .stat_busy(stat_busy),
    .stat_marker_error(stat_marker_error),
    .stat_smp_reset(stat_smp_reset)
  );

  // Carry register accesses into the sample clock
  tic_apb_bridge u_bridge (
    .clk_apb(apb_clock),
    .rst_apb_n(apb_reset_n),
    .rst_smp_apb_n(smp_reset_apb_n),
    .access_start(bridge_start),
    .access_write(apb_pwrite),
    .access_addr(apb_paddr),
    .access_wdata(apb_pwdata),
    .access_strb(apb_pstrb),
    .access_done(bridge_done),
    .access_rdata(bridge_rdata),
    .clk_smp(clk_smp),
    .rst_smp_n(smp_reset_n),
    .rst_apb_smp_n(apb_reset_smp_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .resp_valid(resp_valid),
    .resp_rdata(resp_rdata)
  );

  // Hold the sample clock registers
  tic_registers u_registers (
    .clk_smp(clk_smp),
    .rst_apb_n(apb_reset_smp_n),
    .rst_smp_n(smp_reset_n),
    .rst_both_n(both_reset_smp_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .resp_valid(resp_valid),
    .resp_rdata(resp_rdata),
    .band(band),
    .cal_enable(cal_enable),
    .fill_balanced(fill_balanced),
    .turns_h(turns_h),
    .turns_l(turns_l),
    .turns_active(turns_active),
    .turn_log2(turn_log2),
    .harmonic_last(harmonic_last),
    .threshold(threshold),
    .shift_gain(shift_gain),
    .shift_skew(shift_skew),
    .shift_offset(shift_offset),
    .empty_first(empty_first),
    .empty_count(empty_count),
    .apply_request(apply_request),
    .est_request(est_request),
    .est_write(est_write),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_strb(est_strb),
    .est_done(est_done),
    .est_rdata(est_rdata),
    .busy(busy),
    .loader_busy(loader_busy),
    .marker_error(marker_error),
    .measure_count(measure_count),
    .abort_count(abort_count),
    .marker_early(marker_early),
    .marker_missing(marker_missing),
    .status_busy(status_busy),
    .status_marker_error(status_marker_error)
  );

  // Estimate and load the coefficients
  tic_estimator u_estimator (
    .clk(clk_smp),
    .rst_n(smp_reset_n),
    .rst_edge_n(smp_edge_reset_n),
    .band(band),
    .cal_enable(cal_enable),
    .fill_balanced(fill_balanced),
    .turns_h(turns_h),
    .turns_l(turns_l),
    .turn_log2(turn_log2),
    .harmonic_last(harmonic_last),
    .threshold(threshold),
    .shift_gain(shift_gain),
    .shift_skew(shift_skew),
    .shift_offset(shift_offset),
    .empty_first(empty_first),
    .empty_count(empty_count),
    .apply_request(apply_request),
    .est_request(est_request),
    .est_write(est_write),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_strb(est_strb),
    .est_done(est_done),
    .est_rdata(est_rdata),
    .busy(busy),
    .loader_busy(loader_busy),
    .marker_error(marker_error),
    .measure_count(measure_count),
    .abort_count(abort_count),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .bin_valid(bin_valid),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_busy(bin_busy),
    .bin_ready(bin_ready),
    .bin_error(bin_error),
    .cor_marker(cor_marker)
  );

endmodule
