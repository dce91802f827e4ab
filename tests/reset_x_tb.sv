// Reset from unknown state bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 200.0;
  localparam real APB_PERIOD = 20.0;
  localparam real RUN_NS = 3000.0;

  logic clk_adc_h = 1'b0;
  logic clk_adc_l = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_apb_n = 1'b0;
  wire [63:0] out_data;
  wire out_marker;
  wire out_clk;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire stat_band;
  wire stat_busy;
  wire stat_marker_error;
  wire stat_smp_reset;
  wire [29:0] scan_out;

  real release_time;
  real last_unknown;
  int failures;
  int x_events;
  logic reported;

  // Run the clocks
  always #(8.403 / 2.0) clk_adc_h = !clk_adc_h;
  always #(11.357 / 2.0) clk_adc_l = !clk_adc_l;
  always #(APB_PERIOD / 2.0) clk_apb = !clk_apb;
  always #20.0 clk_scan = !clk_scan;

  tic_top dut (
    .clk_adc_h(clk_adc_h),
    .clk_adc_l(clk_adc_l),
    .adc_data(48'd0),
    .adc_marker(1'b0),
    .out_data(out_data),
    .out_marker(out_marker),
    .out_clk(out_clk),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .stat_band(stat_band),
    .stat_busy(stat_busy),
    .stat_marker_error(stat_marker_error),
    .stat_smp_reset(stat_smp_reset),
    .rst_smp_n(rst_smp_n),
    .clk_scan(clk_scan),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(30'd0),
    .scan_out(scan_out)
  );

  // Print the clock and reset nets behind an unknown output once
  // A flat final netlist has none of these names, so there the first unknown output stands alone.
  task automatic report_sources();
    if (!reported) begin
      reported = 1'b1;
`ifndef FLAT_NETLIST
      $display("reset_x_tb: at %0t band mux rst_a_retimed_n %b rst_b_retimed_n %b enable_a %b enable_b %b", $time,
               dut.u_band_mux.rst_a_retimed_n, dut.u_band_mux.rst_b_retimed_n, dut.u_band_mux.enable_a,
               dut.u_band_mux.enable_b);
      $display("reset_x_tb: at %0t test mux rst_a_retimed_n %b rst_b_retimed_n %b enable_a %b enable_b %b", $time,
               dut.u_test_mux.rst_a_retimed_n, dut.u_test_mux.rst_b_retimed_n, dut.u_test_mux.enable_a,
               dut.u_test_mux.enable_b);
      $display("reset_x_tb: at %0t band %b band_clock %b clk_smp %b smp_reset_n %b apb_reset_n %b", $time, dut.band,
               dut.band_clock, dut.clk_smp, dut.smp_reset_n, dut.apb_reset_n);
`endif
    end
  endtask

  // Flag one output that is unknown or not at its reset value
  task automatic check(string name, logic [63:0] value, logic [63:0] expected, logic must_match);
    if ($isunknown(value)) begin
      x_events++;
      last_unknown = $realtime;
      if (x_events <= 20) begin
        $display("reset_x_tb: FAIL %s is %h (unknown bits) at %0t", name, value, $time);
      end
      report_sources();
    end else if (must_match && value !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("reset_x_tb: FAIL %s is %h, expected %h at %0t", name, value, expected, $time);
      end
    end
  endtask

  // Check every output at each change and every nanosecond
  task automatic check_all();
    real now;
    now = $realtime;
    if (now >= 1.0) begin
      check("out_data", out_data, 64'd0, 1'b1);
      check("out_marker", {63'd0, out_marker}, 64'd0, 1'b1);
      check("apb_pready", {63'd0, apb_pready}, 64'd0, now < release_time + 2.0 * APB_PERIOD);
      check("apb_pslverr", {63'd0, apb_pslverr}, 64'd0, now < release_time + 2.0 * APB_PERIOD);
    end
    // The clock muxes settle on the first falling edges of their sources, so out_clk is defined two clk_scan periods
    // into the first reset after power-up
    if (now >= 80.0) begin
      check("out_clk", {63'd0, out_clk}, 64'd0, 1'b0);
    end
    if (now >= 3.0 * APB_PERIOD) begin
      check("stat_band", {63'd0, stat_band}, 64'd0, 1'b0);
      check("stat_busy", {63'd0, stat_busy}, 64'd0, 1'b0);
      check("stat_marker_error", {63'd0, stat_marker_error}, 64'd0, 1'b0);
      check("stat_smp_reset", {63'd0, stat_smp_reset}, 64'd0, 1'b0);
    end
  endtask

  always @(out_data or out_marker or out_clk or apb_pready or apb_pslverr or stat_band or stat_busy or
           stat_marker_error or stat_smp_reset) begin
    #0;
    check_all();
  end

  initial begin
    failures = 0;
    x_events = 0;
    reported = 1'b0;
    release_time = RESET_NS;
    $display("reset_x_tb: both resets asserted from unknown state for %0.0f ns", RESET_NS);
    fork
      begin
        forever begin
          #1.0;
          check_all();
        end
      end
      begin
        #RESET_NS;
        rst_smp_n = 1'b1;
        rst_apb_n = 1'b1;
        $display("reset_x_tb: resets released at %0t", $time);
        for (int step = 1; step <= 6; step++) begin
          #((RUN_NS - RESET_NS) / 6.0);
          $display("reset_x_tb: %0t, %0d unknown outputs, %0d wrong values", $time, x_events, failures);
        end
      end
    join_any
    if (x_events == 0 && failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("reset_x_tb: %0d unknown outputs, the last at %0.1f ns, %0d wrong values", x_events, last_unknown,
               failures);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
