// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 30;
`else
  localparam int CHAINS = 6;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam real SCAN_PERIOD = 40.0;

  logic clk_scan = 1'b0;
  logic clk_adc_h = 1'b0;
  logic clk_adc_l = 1'b0;
  logic clk_apb = 1'b0;
  logic reset_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [15:0] delay_table [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  string delay_file;
  int pattern;
  int cycles;
  int longest;
  int failures;
  int errors;
  int unknowns;
  int found;
  int first_error;
  logic [31:0] state;
  logic bit_out;

  // Run the clocks
  always #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan;
  always #(8.403 / 2.0) clk_adc_h = !clk_adc_h;
  always #(11.357 / 2.0) clk_adc_l = !clk_adc_l;
  always #10.0 clk_apb = !clk_apb;

`ifdef SCAN_TOP
  tic_top dut (
    .clk_adc_h(clk_adc_h),
    .clk_adc_l(clk_adc_l),
    .adc_data(48'd0),
    .adc_marker(1'b0),
    .out_data(),
    .out_marker(),
    .out_clk(),
    .clk_apb(clk_apb),
    .rst_apb_n(reset_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .stat_band(),
    .stat_busy(),
    .stat_marker_error(),
    .stat_smp_reset(),
    .rst_smp_n(reset_n),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tic_channel dut (
    .clk_smp(clk_scan),
    .rst_smp_n(reset_n),
    .chan_id(2'd0),
    .smp_data(48'd0),
    .smp_marker(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(5'd0),
    .cfg_data(24'd0),
    .cfg_command(3'd0),
    .cor_data(),
    .cor_marker(),
    .bin_valid(),
    .bin_re(),
    .bin_im(),
    .bin_busy(),
    .bin_ready(),
    .bin_error(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Stop a hung run
  initial begin
    #(SCAN_PERIOD * (MAX_CYCLES + 100));
    $display("scan_shift_tb: watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    // Read the expected delays
    if (!$value$plusargs("delays=%s", delay_file)) begin
      $display("scan_shift_tb: no +delays file");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("pattern=%d", pattern)) begin
      pattern = 1024;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay_table[chain] = 16'hxxxx;
    end
    $readmemh(delay_file, delay_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(delay_table[chain]) || delay_table[chain] == 0) begin
        $display("scan_shift_tb: no delay for chain %0d in %s", chain, delay_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (delay_table[chain] > longest) begin
        longest = delay_table[chain];
      end
    end
    cycles = longest + pattern;
    if (pattern <= longest || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: pattern of %0d bits does not fit a longest delay of %0d", pattern, longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Make the pattern
    state = 32'h1d872b41;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle][chain] = state[7];
      end
    end

    // Reset with test mode held
    $display("scan_shift_tb: reset for 200 ns in test mode, scan_en high");
    #200.0;
    @(posedge clk_scan);
    #10.0;
    reset_n = 1'b1;
    repeat (8) @(posedge clk_scan);

    // Shift
    $display("scan_shift_tb: shifting %0d cycles, longest delay %0d", cycles, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_scan);
      #5.0;
      scan_in = sent[cycle];
      #30.0;
      received[cycle] = scan_out;
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: cycle %0d at %0t", cycle + 1, $time);
      end
    end

    // Compare each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      unknowns = 0;
      first_error = -1;
      for (int cycle = delay_table[chain]; cycle < cycles; cycle++) begin
        bit_out = received[cycle][chain];
        if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
          unknowns++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end else if (bit_out !== sent[cycle - delay_table[chain]][chain]) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (errors == 0 && unknowns == 0) begin
        $display("scan_shift_tb: chain %0d passed %0d bits at delay %0d", chain, cycles - delay_table[chain],
                 delay_table[chain]);
      end else begin
        failures++;
        $display("scan_shift_tb: chain %0d FAILED at delay %0d: %0d wrong bits, %0d unknown, first in cycle %0d",
                 chain, delay_table[chain], errors, unknowns, first_error);

        // Look for the delay that the chain shows
        found = -1;
        for (int trial = 1; trial < cycles - 64 && found < 0; trial++) begin
          found = trial;
          for (int cycle = trial; cycle < cycles; cycle++) begin
            if (received[cycle][chain] !== sent[cycle - trial][chain]) begin
              found = -1;
              break;
            end
          end
        end
        if (found > 0) begin
          $display("scan_shift_tb: chain %0d shifts the pattern unchanged at delay %0d", chain, found);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("scan_shift_tb: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
