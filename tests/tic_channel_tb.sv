// Partition bench

`timescale 1ns / 1ps

module tic_channel_tb;

  import tic_pkg::*;

  // Bench sizes
  localparam int LATENCY = 9;
  localparam int BUCKETS = 16;
  localparam int TURNS_LOG2 = 1;
  localparam int EMPTY_FIRST = 5;
  localparam int EMPTY_COUNT = 6;
  localparam logic [23:0] QUARTER_STEP = 24'h40_0000;
  localparam int WAIT_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam real RESET_LENGTH = 200.0;
  localparam real WATCHDOG_NS = 40000.0;

  // Run settings
  real period = 8.403;
  int lane = 0;
  bit clock_running = 1'b1;

  // Partition ports
  logic clk_smp = 1'b0;
  logic rst_smp_n = 1'b1;
  logic [47:0] smp_data = '0;
  logic smp_marker = 1'b0;
  logic cfg_write = 1'b0;
  logic [4:0] cfg_addr = '0;
  logic [23:0] cfg_data = '0;
  logic [2:0] cfg_command = CMD_NONE;
  wire [15:0] cor_data;
  wire cor_marker;
  wire bin_valid;
  wire [31:0] bin_re;
  wire [31:0] bin_im;
  wire bin_busy;
  wire bin_ready;
  wire bin_error;
  wire [CHANNEL_CHAINS-1:0] scan_out;

  tic_channel dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .chan_id(2'(lane)),
    .smp_data(smp_data),
    .smp_marker(smp_marker),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_command(cfg_command),
    .cor_data(cor_data),
    .cor_marker(cor_marker),
    .bin_valid(bin_valid),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_busy(bin_busy),
    .bin_ready(bin_ready),
    .bin_error(bin_error),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Bench state
  int error_count = 0;
  bit checking = 1'b0;
  bit sweep_open = 1'b0;
  bit fault_allowed = 1'b0;
  bit extra_marker = 1'b0;
  int position = 0;
  int unsigned random_state = 32'h2545_f491;
  logic signed [11:0] pattern [BUCKETS][4];
  logic [15:0] expected_data [LATENCY];
  logic expected_marker [LATENCY];
  logic last_valid = 1'b0;
  logic [31:0] last_re = '0;
  logic [31:0] last_im = '0;

  // Reporting

  task automatic note(string message);
    $display("[%0.3f ns] tic_channel_tb lane %0d: %s", $realtime, lane, message);
  endtask

  task automatic fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("[%0.3f ns] tic_channel_tb lane %0d: ERROR %s", $realtime, lane, message);
    end
  endtask

  task automatic finish_run();
    note($sformatf("finished with %0d errors", error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Draw pseudo-random numbers (xorshift)
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Round and shift as the correlator specifies
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate32(longint value);
    if (value > 64'sd2147483647) begin
      return 32'h7fff_ffff;
    end
    if (value < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return int'(value);
  endfunction

  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  // Record word of bucket j: identity set, so y = 16 x, summed over every turn
  function automatic longint record_word(int bucket);
    return longint'(pattern[bucket][lane]) * 16 * (64'sd1 <<< TURNS_LOG2);
  endfunction

  // Run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("lane=%d", lane));
    forever begin
      #(period / 2.0);
      if (clock_running || clk_smp) begin
        clk_smp = !clk_smp;
      end
    end
  end

  // Drive the broadcast as the top's retime register does, zero while in reset
  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_data <= '0;
      smp_marker <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        smp_data[12*l +: 12] <= pattern[position][l];
      end
      smp_marker <= (position == 0) || (extra_marker && position == BUCKETS / 2);
      if (position == BUCKETS / 2) begin
        extra_marker <= 1'b0;
      end
      position <= (position + 1) % BUCKETS;
    end
  end

  // Follow the partition's pipeline from its input register (edge 2) to cor_data (edge 10)
  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        expected_data[s] <= '0;
        expected_marker[s] <= 1'b0;
      end
    end else begin
      expected_data[0] <= {smp_data[12*lane +: 12], 4'd0};
      expected_marker[0] <= smp_marker;
      for (int s = 1; s < LATENCY; s++) begin
        expected_data[s] <= expected_data[s-1];
        expected_marker[s] <= expected_marker[s-1];
      end
    end
  end

  // Check the stream and the held result in every cycle
  always @(negedge clk_smp) begin
    if (checking) begin
      if (cor_data !== expected_data[LATENCY-1] || cor_marker !== expected_marker[LATENCY-1]) begin
        fail($sformatf("cor_data %h marker %b, expected %h marker %b", cor_data, cor_marker,
                       expected_data[LATENCY-1], expected_marker[LATENCY-1]));
      end
      if (bin_valid && last_valid) begin
        fail("bin_valid is high for more than one cycle");
      end
      if (bin_valid && !sweep_open) begin
        fail("bin_valid without a sweep");
      end
      if (!bin_valid && rst_smp_n && (bin_re !== last_re || bin_im !== last_im)) begin
        fail($sformatf("bin_re/bin_im changed to %h/%h without bin_valid", bin_re, bin_im));
      end
      if (bin_error !== 1'b0 && !fault_allowed) begin
        fail("bin_error is set with every marker in place");
      end
    end
    last_valid = bin_valid;
    last_re = bin_re;
    last_im = bin_im;
  end

  // Hold the cleared result from each reset on
  always @(negedge rst_smp_n) begin
    last_re = '0;
    last_im = '0;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // Bus operations, each starting at a rising edge as the top's registers do

  task automatic next_cycle();
    @(posedge clk_smp);
    cfg_write <= 1'b0;
    cfg_command <= CMD_NONE;
    @(negedge clk_smp);
  endtask

  // Walk cfg_addr over every address with random data and cfg_write low, which writes nothing
  task automatic idle_bus();
    for (int address = 0; address < 32; address++) begin
      @(posedge clk_smp);
      cfg_write <= 1'b0;
      cfg_command <= CMD_NONE;
      cfg_addr <= 5'(address);
      cfg_data <= 24'h5a_5a5a ^ 24'(random_next());
    end
    cfg_addr <= CFG_EMPTY_FIRST;
    next_cycle();
  endtask

  task automatic write_config(logic [4:0] address, logic [23:0] data);
    @(posedge clk_smp);
    cfg_write <= 1'b1;
    cfg_command <= CMD_NONE;
    cfg_addr <= address;
    cfg_data <= data;
  endtask

  task automatic send_command(logic [2:0] command, logic [23:0] data);
    @(posedge clk_smp);
    cfg_write <= 1'b0;
    cfg_command <= command;
    cfg_data <= data;
  endtask

  // Check that every output is at its reset value
  task automatic check_cleared(string when);
    if (cor_data !== '0 || cor_marker !== 1'b0 || bin_valid !== 1'b0 || bin_re !== '0 || bin_im !== '0 ||
        bin_busy !== 1'b0 || bin_ready !== 1'b0 || bin_error !== 1'b0) begin
      fail($sformatf("%s: outputs not cleared, cor %h/%b valid %b re %h im %h busy %b ready %b error %b", when,
                     cor_data, cor_marker, bin_valid, bin_re, bin_im, bin_busy, bin_ready, bin_error));
    end
  endtask

  // Assert the reset between edges, check the asynchronous clear before the next edge, hold it and release it
  // synchronously
  task automatic reset_partition(string when);
    note($sformatf("rst_smp_n asserted %s", when));
    #(period / 4.0);
    rst_smp_n = 1'b0;
    checking = 1'b1;
    #(period / 4.0);
    check_cleared("before the first edge of the reset");
    repeat ($rtoi(RESET_LENGTH / period) + 1) begin
      @(negedge clk_smp);
      check_cleared("during the reset");
    end
    @(posedge clk_smp);
    rst_smp_n <= 1'b1;
    next_cycle();
    note("rst_smp_n released");
  endtask

  // Reset with clk_smp stopped from before the assertion until after the release, a marker at the window stage
  task automatic reset_stopped_clock();
    do begin
      next_cycle();
    end while (!smp_marker);
    @(posedge clk_smp);
    @(posedge clk_smp);
    clock_running = 1'b0;
    @(negedge clk_smp);
    note("rst_smp_n asserted with clk_smp stopped");
    #(period / 4.0);
    rst_smp_n = 1'b0;
    #(period / 4.0);
    check_cleared("with clk_smp stopped");
    #(RESET_LENGTH);
    check_cleared("at the end of the reset");
    rst_smp_n = 1'b1;
    #(period / 4.0);
    clock_running = 1'b1;
    next_cycle();
    note("rst_smp_n released, clk_smp running again");
  endtask

  // Write the measurement settings, the empty range's first bucket only when asked
  task automatic configure(bit with_first);
    write_config(CFG_BUCKETS, 24'(BUCKETS));
    write_config(CFG_TURNS, 24'(TURNS_LOG2));
    if (with_first) begin
      write_config(CFG_EMPTY_FIRST, 24'(EMPTY_FIRST));
    end
    write_config(CFG_EMPTY_COUNT, 24'(EMPTY_COUNT));
    idle_bus();
  endtask

  // Arm an accumulation: bin_busy rises and bin_ready clears once the command is registered
  task automatic start_accumulation();
    send_command(CMD_ACCUMULATE, 24'(random_next()));
    next_cycle();
    next_cycle();
    if (!bin_busy || bin_ready) begin
      fail($sformatf("ACCUMULATE left busy %b ready %b, expected 1 0", bin_busy, bin_ready));
    end
  endtask

  // Accumulate 2^n turns: busy from the command until the record is complete
  task automatic accumulate();
    int cycles;
    note("ACCUMULATE");
    start_accumulation();
    cycles = 2;
    do begin
      next_cycle();
      cycles++;
      if (!bin_busy && !bin_ready) begin
        fail($sformatf("bin_busy low %0d cycles into the accumulation", cycles));
      end
    end while (!bin_ready && cycles < WAIT_LIMIT);
    if (!bin_ready) begin
      fail("the accumulation never completed");
    end else if (bin_busy) begin
      fail("bin_busy is still high with the record complete");
    end
    note($sformatf("record complete after %0d cycles", cycles));
  endtask

  // Sweep, check that bin_busy holds until bin_valid and that a command in between is ignored
  task automatic sweep(string name, logic [2:0] command, logic [23:0] step, longint expected_re,
                       longint expected_im, bit reset_inside);
    int cycles;
    note($sformatf("%s, expecting %0d %0d", name, expected_re, expected_im));
    sweep_open = 1'b1;
    send_command(command, step);
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
      if (cycles >= 3 && !bin_valid && !bin_busy) begin
        fail($sformatf("%s: bin_busy low %0d cycles into the sweep", name, cycles));
      end
      // Send a second command while busy, which the partition must ignore
      if (cycles == 6) begin
        send_command(CMD_ACCUMULATE, 24'(random_next()));
      end
      // Reset two edges after a marker was sent, while it stands at the window stage
      if (reset_inside && cycles >= 12 && smp_marker) begin
        @(posedge clk_smp);
        @(posedge clk_smp);
        sweep_open = 1'b0;
        reset_partition("during a sweep with a marker in the window");
        return;
      end
    end while (!bin_valid && cycles < WAIT_LIMIT);
    if (!bin_valid) begin
      fail($sformatf("%s: no bin_valid", name));
    end else if ($signed(bin_re) != expected_re || $signed(bin_im) != expected_im) begin
      fail($sformatf("%s: result %0d %0d, expected %0d %0d", name, $signed(bin_re), $signed(bin_im), expected_re,
                     expected_im));
    end
    next_cycle();
    sweep_open = 1'b0;
    if (bin_busy || !bin_ready) begin
      fail($sformatf("%s: busy %b ready %b after the sweep", name, bin_busy, bin_ready));
    end
    note($sformatf("%s done after %0d cycles", name, cycles));
  endtask

  // Quarter-turn step: COS is 32767, 0, -32767, 0 and SIN is 0, 32767, 0, -32767 over j mod 4
  task automatic sweep_quarter(bit reset_inside);
    longint sums [4];
    int shift;
    sums = '{default: 0};
    for (int j = 0; j < BUCKETS; j++) begin
      sums[j % 4] += record_word(j);
    end
    shift = TURNS_LOG2 + ceil_log2(BUCKETS) + 7;
    sweep("SWEEP quarter turn", CMD_SWEEP, QUARTER_STEP,
          saturate32(round_shift(32767 * (sums[0] - sums[2]), shift)),
          saturate32(round_shift(-32767 * (sums[1] - sums[3]), shift)), reset_inside);
  endtask

  // Empty range at phase zero: COS[0] = 32767, SIN[0] = 0
  task automatic sweep_empty(int first);
    longint sum;
    int shift;
    sum = 0;
    for (int j = first; j < first + EMPTY_COUNT; j++) begin
      sum += record_word(j);
    end
    shift = TURNS_LOG2 + ceil_log2(EMPTY_COUNT) + 7;
    sweep($sformatf("SWEEP_EMPTY from bucket %0d", first), CMD_SWEEP_EMPTY, 24'(random_next()),
          saturate32(round_shift(32767 * sum, shift)), 0, 1'b0);
  endtask

  // Send an early marker in the accumulation's second turn, which stops it with bin_error (specification, Marker
  // faults)
  task automatic accumulate_fault();
    int cycles;
    note("ACCUMULATE with an early marker");
    start_accumulation();
    next_cycle();
    while (!cor_marker) begin
      next_cycle();
    end
    extra_marker = 1'b1;
    fault_allowed = 1'b1;
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
    end while (bin_busy && cycles < WAIT_LIMIT);
    if (bin_busy || bin_ready || !bin_error) begin
      fail($sformatf("after an early marker busy %b ready %b error %b, expected 0 0 1", bin_busy, bin_ready,
                     bin_error));
    end
    note($sformatf("accumulation stopped %0d cycles after the early marker was sent", cycles));
  endtask

  // Send a sweep without a complete record, which the partition ignores
  task automatic sweep_refused();
    note("SWEEP without a complete record");
    send_command(CMD_SWEEP, QUARTER_STEP);
    repeat (BUCKETS * 6) begin
      next_cycle();
      if (bin_busy) begin
        fail("bin_busy is high for a sweep without a record");
      end
    end
  endtask

  // Abort: bin_busy, bin_ready and bin_error clear
  task automatic abort();
    send_command(CMD_ABORT, 24'(random_next()));
    repeat (3) begin
      next_cycle();
    end
    if (bin_busy || bin_ready || bin_error) begin
      fail($sformatf("after ABORT busy %b ready %b error %b", bin_busy, bin_ready, bin_error));
    end
    fault_allowed = 1'b0;
  endtask

  // Abort an accumulation in its first turn, after which no record completes
  task automatic accumulate_abort();
    note("ACCUMULATE then ABORT");
    start_accumulation();
    repeat (BUCKETS + 2) begin
      next_cycle();
    end
    if (!bin_busy) begin
      fail("bin_busy low during the accumulation");
    end
    abort();
    repeat ((BUCKETS << TURNS_LOG2) + 2 * LATENCY) begin
      next_cycle();
      if (bin_busy || bin_ready) begin
        fail($sformatf("after ABORT busy %b ready %b", bin_busy, bin_ready));
      end
    end
  endtask

  initial begin
    for (int j = 0; j < BUCKETS; j++) begin
      for (int l = 0; l < 4; l++) begin
        pattern[j][l] = 12'(random_next());
      end
    end
    #(period * 3.0);

    // Power-up reset with the clock running
    @(posedge clk_smp);
    reset_partition("at power-up");

    // Accumulate and sweep with the measurement settings in place
    configure(1'b1);
    accumulate();
    sweep_quarter(1'b0);
    idle_bus();

    // Apply the shadow set, still the identity after the idle bus
    note("APPLY_NOW of the unchanged shadow set");
    send_command(CMD_APPLY_NOW, 24'(random_next()));
    sweep_empty(EMPTY_FIRST);

    // Reset in the middle of a sweep; rst_smp_n clears the partition (specification, Resets), so the empty range
    // starts at bucket 0 again
    sweep_quarter(1'b1);
    configure(1'b0);
    accumulate();
    sweep_empty(0);
    accumulate_fault();
    sweep_refused();
    abort();
    accumulate_abort();
    reset_stopped_clock();
    repeat (2 * LATENCY) begin
      next_cycle();
    end
    finish_run();
  end

endmodule
