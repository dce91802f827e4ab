// Partition bench

`timescale 1ns / 1ps

module tic_channel_tb;

  import tic_pkg::*;

  // Bench sizes
  localparam int LATENCY = 9;
  localparam int MODEL_STAGES = LATENCY - 1;
  localparam int MAX_BUCKETS = 1024;
  localparam int SMALL_BUCKETS = 16;
  localparam int WORKLOAD_BUCKETS = 64;
  localparam int TURNS_LOG2 = 1;
  localparam int EMPTY_FIRST = 5;
  localparam int EMPTY_COUNT = 6;
  localparam logic [23:0] QUARTER_STEP = 24'h40_0000;
  localparam logic [23:0] TABLE_STEP = 24'h00_4000;
  localparam int REPORT_LIMIT = 20;
  localparam real RESET_LENGTH = 200.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real PI = 3.141592653589793;

  // Coefficient set
  typedef struct packed {
    logic [3:0][15:0]      offset;
    logic [3:0][15:0]      gain;
    logic [TAPS-1:0][15:0] tap;
  } coefficients_t;

  // Run settings
  real period = 8.403;
  int lane = 0;
  string test_name = "all";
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
  bit skip_marker = 1'b0;
  int buckets = SMALL_BUCKETS;
  int turns_log2 = TURNS_LOG2;
  int empty_first = 0;
  int empty_count = 0;
  int position = 0;
  int unsigned random_state = 32'h2545_f491;
  logic signed [11:0] pattern [MAX_BUCKETS][4];
  longint record [MAX_BUCKETS];
  longint quarter_wave [257];
  logic last_valid = 1'b0;
  logic [31:0] last_re = '0;
  logic [31:0] last_im = '0;
  longint checked_samples = 0;
  int cycle_count = 0;

  // Model state at the partition's pins
  coefficients_t identity_set;
  coefficients_t shadow_set;
  coefficients_t active_set;
  coefficients_t written_set;
  logic [47:0] sample_previous = '0;
  logic [47:0] sample_current = '0;
  logic marker_current = 1'b0;
  logic bus_write = 1'b0;
  logic [4:0] bus_address = '0;
  logic [23:0] bus_data = '0;
  logic [2:0] bus_command = CMD_NONE;
  bit armed_now = 1'b0;
  bit armed_marker = 1'b0;
  int since_inject = 2;
  int inject_count = 0;
  int inject_cycle = 0;
  logic [15:0] expected_data [MODEL_STAGES];
  logic expected_marker [MODEL_STAGES];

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
    note($sformatf("finished with %0d errors, %0d output samples checked", error_count, checked_samples));
    if (checked_samples == 0) begin
      $display("BENCH FAIL: no output sample was checked");
    end else if (error_count == 0) begin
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

  // Correction and correlator arithmetic

  function automatic longint saturate16(longint value);
    if (value > 64'sd32767) begin
      return 64'sd32767;
    end
    if (value < -64'sd32768) begin
      return -64'sd32768;
    end
    return value;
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

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  // Correct one output from the samples of cycles k-1, k and k+1
  function automatic logic [15:0] correct(coefficients_t set, logic [47:0] previous, logic [47:0] current,
                                          logic [47:0] next);
    logic [11:0] row [12];
    longint sum;
    for (int l = 0; l < 4; l++) begin
      row[l] = previous[12*l +: 12];
      row[4 + l] = current[12*l +: 12];
      row[8 + l] = next[12*l +: 12];
    end
    sum = 0;
    for (int t = 0; t < TAPS; t++) begin
      int sample_lane;
      longint difference;
      longint corrected;
      sample_lane = (lane + t - CENTER + 4) % 4;
      difference = 16 * longint'($signed(row[4 + lane + t - CENTER])) - longint'($signed(set.offset[sample_lane]));
      corrected = saturate16((difference * longint'(set.gain[sample_lane]) + 8192) >>> 14);
      sum += longint'($signed(set.tap[t])) * corrected;
    end
    return 16'(saturate16((sum + 8192) >>> 14));
  endfunction

  // Look up the broadcast word at a pattern position
  function automatic logic [47:0] pattern_word(int at);
    logic [47:0] word;
    for (int l = 0; l < 4; l++) begin
      word[12*l +: 12] = pattern[(at + buckets) % buckets][l];
    end
    return word;
  endfunction

  // Look up cosine and sine of a phase
  function automatic void phase_factors(logic [23:0] phase, output longint cosine, output longint sine);
    logic [9:0] index;
    int r;
    index = phase[23:14];
    r = int'(index[7:0]);
    case (index[9:8])
      2'd0: begin
        sine = quarter_wave[r];
        cosine = quarter_wave[256 - r];
      end
      2'd1: begin
        sine = quarter_wave[256 - r];
        cosine = -quarter_wave[r];
      end
      2'd2: begin
        sine = -quarter_wave[r];
        cosine = -quarter_wave[256 - r];
      end
      default: begin
        sine = -quarter_wave[256 - r];
        cosine = quarter_wave[r];
      end
    endcase
  endfunction

  // Run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("test=%s", test_name));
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
      smp_data <= pattern_word(position);
      smp_marker <= ((position == 0) && !skip_marker) || (extra_marker && position == buckets / 2);
      if (position == buckets / 2) begin
        extra_marker <= 1'b0;
      end
      if (position == 0) begin
        skip_marker <= 1'b0;
      end
      position <= (position + 1) % buckets;
    end
  end

  // Model the partition at the edges of its input registers
  // A new apply tag waits two cycles after the one before it, until that tag has loaded its gains and taps. Each
  // output is computed once the cycle after its own is registered, and reaches cor_data MODEL_STAGES edges later.
  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      shadow_set = identity_set;
      active_set = identity_set;
      sample_previous = '0;
      sample_current = '0;
      marker_current = 1'b0;
      bus_write = 1'b0;
      bus_address = '0;
      bus_data = '0;
      bus_command = CMD_NONE;
      armed_now = 1'b0;
      armed_marker = 1'b0;
      since_inject = 2;
      for (int s = 0; s < MODEL_STAGES; s++) begin
        expected_data[s] <= '0;
        expected_marker[s] <= 1'b0;
      end
    end else begin
      bit inject;
      cycle_count++;
      inject = (since_inject >= 2) && (armed_now || (armed_marker && marker_current));
      if (inject) begin
        active_set = shadow_set;
        since_inject = 0;
        inject_count++;
        inject_cycle = cycle_count;
      end else if (since_inject < 2) begin
        since_inject++;
      end
      expected_data[0] <= correct(active_set, sample_previous, sample_current, smp_data);
      expected_marker[0] <= marker_current;
      for (int s = 1; s < MODEL_STAGES; s++) begin
        expected_data[s] <= expected_data[s-1];
        expected_marker[s] <= expected_marker[s-1];
      end
      if (bus_command == CMD_APPLY_MARKER) begin
        armed_marker = 1'b1;
        armed_now = 1'b0;
      end else if (bus_command == CMD_APPLY_NOW) begin
        armed_marker = 1'b0;
        armed_now = 1'b1;
      end else if (inject) begin
        armed_marker = 1'b0;
        armed_now = 1'b0;
      end
      if (bus_write) begin
        for (int l = 0; l < 4; l++) begin
          if (bus_address == CFG_OFFSET + 5'(l)) begin
            shadow_set.offset[l] = bus_data[15:0];
          end
          if (bus_address == CFG_GAIN + 5'(l)) begin
            shadow_set.gain[l] = bus_data[15:0];
          end
        end
        for (int t = 0; t < TAPS; t++) begin
          if (bus_address == CFG_TAP + 5'(t)) begin
            shadow_set.tap[t] = bus_data[15:0];
          end
        end
      end
      bus_write = cfg_write;
      bus_address = cfg_addr;
      bus_data = cfg_data;
      bus_command = cfg_command;
      sample_previous = sample_current;
      sample_current = smp_data;
      marker_current = smp_marker;
    end
  end

  // Check the stream and the held result in every cycle
  always @(negedge clk_smp) begin
    if (checking) begin
      checked_samples++;
      if (cor_data !== expected_data[MODEL_STAGES-1] || cor_marker !== expected_marker[MODEL_STAGES-1]) begin
        fail($sformatf("cor_data %h marker %b, expected %h marker %b", cor_data, cor_marker,
                       expected_data[MODEL_STAGES-1], expected_marker[MODEL_STAGES-1]));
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

  // Bus operations, from a rising edge as the top drives them

  task automatic next_cycle();
    @(posedge clk_smp);
    cfg_write <= 1'b0;
    cfg_command <= CMD_NONE;
    @(negedge clk_smp);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  // Walk cfg_addr with cfg_write low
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

  // Write a shadow set, with random unused data bits
  task automatic write_set(coefficients_t set);
    for (int l = 0; l < 4; l++) begin
      write_config(CFG_OFFSET + 5'(l), {8'(random_next()), set.offset[l]});
      write_config(CFG_GAIN + 5'(l), {8'(random_next()), set.gain[l]});
    end
    for (int t = 0; t < TAPS; t++) begin
      write_config(CFG_TAP + 5'(t), {8'(random_next()), set.tap[t]});
    end
    written_set = set;
    next_cycle();
  endtask

  // Draw a set near the identity
  // The outer taps reach 0.5, so that a rounding error in any tap's path shows in the output.
  function automatic coefficients_t random_set();
    coefficients_t set;
    for (int l = 0; l < 4; l++) begin
      set.offset[l] = 16'($signed(11'(random_next())));
      set.gain[l] = 16'(16'd12288 + 16'(random_next() % 8192));
    end
    for (int t = 0; t < TAPS; t++) begin
      set.tap[t] = 16'($signed(14'(random_next())));
    end
    set.tap[CENTER] = 16'(16'd12288 + 16'(random_next() % 4096));
    return set;
  endfunction

  // Draw a set that saturates both stages
  function automatic coefficients_t extreme_set();
    coefficients_t set;
    for (int l = 0; l < 4; l++) begin
      set.offset[l] = (l % 2 == 0) ? 16'h7a00 ^ 16'(random_next() % 256) : 16'h8600 ^ 16'(random_next() % 256);
      set.gain[l] = 16'hff00 | 16'(random_next() % 256);
    end
    for (int t = 0; t < TAPS; t++) begin
      set.tap[t] = (t == CENTER) ? (16'h7f00 | 16'(random_next() % 256)) : (16'h8000 | 16'(random_next() % 256));
    end
    return set;
  endfunction

  // Check that every output is at its reset value
  task automatic check_cleared(string when);
    if (cor_data !== '0 || cor_marker !== 1'b0 || bin_valid !== 1'b0 || bin_re !== '0 || bin_im !== '0 ||
        bin_busy !== 1'b0 || bin_ready !== 1'b0 || bin_error !== 1'b0) begin
      fail($sformatf("%s: outputs not cleared, cor %h/%b valid %b re %h im %h busy %b ready %b error %b", when,
                     cor_data, cor_marker, bin_valid, bin_re, bin_im, bin_busy, bin_ready, bin_error));
    end
  endtask

  // Reset between edges and release on an edge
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

  // Reset with clk_smp stopped and a marker at the window stage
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

  // Change the revolution length
  task automatic set_revolution(int count);
    @(posedge clk_smp);
    buckets = count;
    position <= 0;
    next_cycle();
  endtask

  // Write the measurement settings
  task automatic configure(int turns, int first, int count, bit with_first);
    turns_log2 = turns;
    write_config(CFG_BUCKETS, 24'(buckets));
    write_config(CFG_TURNS, 24'(turns));
    if (with_first) begin
      write_config(CFG_EMPTY_FIRST, 24'(first));
      empty_first = first;
    end
    write_config(CFG_EMPTY_COUNT, 24'(count));
    empty_count = count;
    idle_bus();
  endtask

  // Apply the shadow set
  task automatic apply(logic [2:0] command, string label);
    int injected;
    injected = inject_count;
    note($sformatf("%s", label));
    send_command(command, 24'(random_next()));
    repeat (buckets + 8) begin
      next_cycle();
    end
    if (inject_count == injected) begin
      fail($sformatf("%s: the set was never applied", label));
    end
    wait_cycles(LATENCY);
  endtask

  // Sum the model's outputs over the turns
  task automatic take_record();
    for (int b = 0; b < buckets; b++) begin
      record[b] = longint'($signed(correct(active_set, pattern_word(b - 1), pattern_word(b), pattern_word(b + 1)))) *
                  (64'sd1 <<< turns_log2);
    end
  endtask

  // Arm an accumulation
  task automatic start_accumulation();
    send_command(CMD_ACCUMULATE, 24'(random_next()));
    next_cycle();
    next_cycle();
    if (!bin_busy || bin_ready) begin
      fail($sformatf("ACCUMULATE left busy %b ready %b, expected 1 0", bin_busy, bin_ready));
    end
  endtask

  // Accumulate 2^n turns
  task automatic accumulate();
    int cycles;
    int limit;
    note($sformatf("ACCUMULATE %0d buckets, %0d turns", buckets, 1 << turns_log2));
    take_record();
    limit = (buckets << turns_log2) + 2 * buckets + 64;
    start_accumulation();
    cycles = 2;
    do begin
      next_cycle();
      cycles++;
      if (!bin_busy && !bin_ready) begin
        fail($sformatf("bin_busy low %0d cycles into the accumulation", cycles));
      end
    end while (!bin_ready && cycles < limit);
    if (!bin_ready) begin
      fail("the accumulation never completed");
    end else if (bin_busy) begin
      fail("bin_busy is still high with the record complete");
    end
    note($sformatf("record complete after %0d cycles", cycles));
  endtask

  // Sweep the record
  task automatic sweep(string name, logic [2:0] command, logic [23:0] step, longint expected_re,
                       longint expected_im, bit reset_inside);
    int cycles;
    int limit;
    note($sformatf("%s, expecting %0d %0d", name, expected_re, expected_im));
    limit = 4 * buckets + 128;
    sweep_open = 1'b1;
    send_command(command, step);
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
      if (cycles >= 3 && !bin_valid && !bin_busy) begin
        fail($sformatf("%s: bin_busy low %0d cycles into the sweep", name, cycles));
      end
      // Send a command that the partition must ignore
      if (cycles == 6) begin
        send_command(CMD_ACCUMULATE, 24'(random_next()));
      end
      // Reset with a marker at the window stage
      if (reset_inside && cycles >= 12 && smp_marker) begin
        @(posedge clk_smp);
        @(posedge clk_smp);
        sweep_open = 1'b0;
        reset_partition("during a sweep with a marker in the window");
        return;
      end
    end while (!bin_valid && cycles < limit);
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

  // Sweep at a harmonic step
  task automatic sweep_harmonic(string name, logic [23:0] step, bit reset_inside);
    longint sum_re;
    longint sum_im;
    int shift;
    sum_re = 0;
    sum_im = 0;
    for (int j = 0; j < buckets; j++) begin
      longint cosine;
      longint sine;
      phase_factors(24'(j * int'(step)), cosine, sine);
      sum_re += record[j] * cosine;
      sum_im -= record[j] * sine;
    end
    shift = turns_log2 + ceil_log2(buckets) + 7;
    sweep(name, CMD_SWEEP, step, saturate32(round_shift(sum_re, shift)), saturate32(round_shift(sum_im, shift)),
          reset_inside);
  endtask

  task automatic sweep_quarter(bit reset_inside);
    sweep_harmonic("SWEEP quarter turn", QUARTER_STEP, reset_inside);
  endtask

  // Sweep the empty range at phase zero
  // A range that leaves the revolution, or holds no bucket, gives 0.
  task automatic sweep_empty();
    longint sum;
    int shift;
    sum = 0;
    if (empty_count > 0 && empty_first + empty_count <= buckets) begin
      for (int j = empty_first; j < empty_first + empty_count; j++) begin
        sum += record[j];
      end
    end
    shift = turns_log2 + ceil_log2(empty_count) + 7;
    sweep($sformatf("SWEEP_EMPTY of %0d from bucket %0d", empty_count, empty_first), CMD_SWEEP_EMPTY,
          24'(random_next()), saturate32(round_shift(32767 * sum, shift)), 0, 1'b0);
  endtask

  // Accumulate with an early marker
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
    end while (bin_busy && cycles < 4 * buckets);
    if (bin_busy || bin_ready || !bin_error) begin
      fail($sformatf("after an early marker busy %b ready %b error %b, expected 0 0 1", bin_busy, bin_ready,
                     bin_error));
    end
    note($sformatf("accumulation stopped %0d cycles after the early marker was sent", cycles));
  endtask

  // Accumulate with a missing marker
  task automatic accumulate_missing();
    int cycles;
    note("ACCUMULATE with a missing marker");
    // Start just after a marker, so that the next one at the output begins the record
    do begin
      next_cycle();
    end while (!cor_marker);
    start_accumulation();
    while (!cor_marker) begin
      next_cycle();
    end
    next_cycle();
    skip_marker = 1'b1;
    fault_allowed = 1'b1;
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
    end while (bin_busy && cycles < 4 * buckets);
    if (bin_busy || bin_ready || !bin_error) begin
      fail($sformatf("after a missing marker busy %b ready %b error %b, expected 0 0 1", bin_busy, bin_ready,
                     bin_error));
    end
    if (cycles < buckets / 2) begin
      fail($sformatf("the accumulation stopped %0d cycles after the last marker, before the missing one", cycles));
    end
    note($sformatf("accumulation stopped %0d cycles after the last marker was seen", cycles));
  endtask

  // Sweep without a complete record
  task automatic sweep_refused();
    note("SWEEP without a complete record");
    send_command(CMD_SWEEP, QUARTER_STEP);
    repeat (buckets * 6) begin
      next_cycle();
      if (bin_busy) begin
        fail("bin_busy is high for a sweep without a record");
      end
    end
  endtask

  // Abort and check the flags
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

  // Abort an accumulation
  task automatic accumulate_abort();
    note("ACCUMULATE then ABORT");
    start_accumulation();
    repeat (buckets + 2) begin
      next_cycle();
    end
    if (!bin_busy) begin
      fail("bin_busy low during the accumulation");
    end
    abort();
    repeat ((buckets << turns_log2) + 2 * LATENCY) begin
      next_cycle();
      if (bin_busy || bin_ready) begin
        fail($sformatf("after ABORT busy %b ready %b", bin_busy, bin_ready));
      end
    end
  endtask

  // Abort a sweep
  task automatic sweep_abort();
    note("SWEEP then ABORT");
    sweep_open = 1'b1;
    send_command(CMD_SWEEP, QUARTER_STEP);
    repeat (2 * buckets) begin
      next_cycle();
      if (bin_valid) begin
        fail("bin_valid before the sweep could end");
      end
    end
    sweep_open = 1'b0;
    abort();
    repeat (4 * buckets + 64) begin
      next_cycle();
      if (bin_busy || bin_ready) begin
        fail($sformatf("after ABORT of a sweep busy %b ready %b", bin_busy, bin_ready));
      end
    end
  endtask

  // Apply sets now, at a marker, over a pending apply and with writes behind them
  task automatic apply_sets();
    coefficients_t set;
    coefficients_t in_flight;
    write_set(random_set());
    apply(CMD_APPLY_NOW, "APPLY_NOW of a set near the identity");
    if (active_set !== written_set) begin
      fail("the model did not apply the set written");
    end

    write_set(extreme_set());
    note("APPLY_MARKER, then a gain write and APPLY_NOW while it is pending");
    do begin
      next_cycle();
    end while (position != buckets / 2);
    send_command(CMD_APPLY_MARKER, 24'(random_next()));
    set = written_set;
    set.gain[lane] = 16'h8000 | 16'(random_next() % 32768);
    write_config(CFG_GAIN + 5'(lane), {8'd0, set.gain[lane]});
    written_set = set;
    apply(CMD_APPLY_NOW, "APPLY_NOW with APPLY_MARKER pending");
    if (active_set !== written_set) begin
      fail("the model's second apply did not take the shadow set as it stood");
    end

    write_set(random_set());
    in_flight = written_set;
    note("APPLY_NOW, then a new shadow set written at once");
    send_command(CMD_APPLY_NOW, 24'(random_next()));
    write_set(random_set());
    wait_cycles(2 * buckets);
    if (active_set !== in_flight) begin
      fail("the model's set in flight took later writes");
    end
    apply(CMD_APPLY_MARKER, "APPLY_MARKER of the set written after it");
    if (active_set !== written_set) begin
      fail("the model did not apply the set written");
    end
  endtask

  // Run the power workload
  task automatic workload();
    real started;
    real stopped;
    longint samples_started;
    int latency;
    set_revolution(WORKLOAD_BUCKETS);
    configure(2, 10, 16, 1'b1);
    for (int round = 0; round < 3; round++) begin
      write_set(random_set());
      apply(CMD_APPLY_MARKER, $sformatf("APPLY_MARKER of workload set %0d", round));
      if (round == 0) begin
        started = $realtime;
        samples_started = checked_samples;
      end
      accumulate();
      for (int m = 1; m <= 3; m++) begin
        sweep_harmonic($sformatf("SWEEP harmonic %0d", m),
                       24'((longint'(m) * 64'd16777216 + 2 * WORKLOAD_BUCKETS) / (4 * WORKLOAD_BUCKETS) * 4), 1'b0);
      end
      sweep_empty();
    end
    stopped = $realtime;

    // Report the checked output rate
    $display("FIGURE msps_h %0.2f", real'(checked_samples - samples_started) * 1000.0 / (stopped - started));

    // Measure the marker latency
    do begin
      next_cycle();
    end while (!smp_marker);
    latency = 0;
    while (!cor_marker && latency < 4 * LATENCY) begin
      next_cycle();
      latency++;
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY) begin
      fail($sformatf("marker latency %0d cycles, expected %0d", latency, LATENCY));
    end
  endtask

  // Run every test
  task automatic all_tests();
    // Accumulate and sweep
    configure(TURNS_LOG2, EMPTY_FIRST, EMPTY_COUNT, 1'b1);
    accumulate();
    sweep_quarter(1'b0);
    idle_bus();

    // Apply the unchanged shadow set
    apply(CMD_APPLY_NOW, "APPLY_NOW of the unchanged shadow set");
    sweep_empty();

    // Accumulate and sweep through new sets
    apply_sets();
    accumulate();
    sweep_harmonic("SWEEP step 0x123457", 24'h12_3457, 1'b0);
    sweep_empty();
    write_set(extreme_set());
    apply(CMD_APPLY_NOW, "APPLY_NOW of a saturating set");
    accumulate();
    sweep_harmonic("SWEEP of a saturated record", 24'h2a_aaab, 1'b0);

    // Reset in a sweep, then fault and abort
    // The reset clears the empty range's first bucket, so the range starts at bucket 0 again.
    sweep_quarter(1'b1);
    configure(TURNS_LOG2, 0, EMPTY_COUNT, 1'b0);
    empty_first = 0;
    accumulate();
    sweep_empty();
    accumulate_fault();
    abort();
    accumulate_missing();
    sweep_refused();
    abort();
    accumulate_abort();

    // Sweep with empty ranges outside the revolution
    configure(TURNS_LOG2, SMALL_BUCKETS - 2, 3, 1'b1);
    accumulate();
    sweep_abort();
    accumulate();
    sweep_harmonic("SWEEP with the empty range outside the revolution", 24'h05_5555, 1'b0);
    sweep_empty();
    configure(TURNS_LOG2, 0, 0, 1'b1);
    sweep_empty();

    // Sweep every table entry over the longest revolution
    set_revolution(MAX_BUCKETS);
    configure(0, 1000, 24, 1'b1);
    write_set(random_set());
    apply(CMD_APPLY_MARKER, "APPLY_MARKER before the longest revolution");
    accumulate();
    sweep_harmonic("SWEEP of every table entry", TABLE_STEP, 1'b0);
    sweep_empty();

    reset_stopped_clock();
    wait_cycles(2 * LATENCY);
  endtask

  initial begin
    for (int j = 0; j < MAX_BUCKETS; j++) begin
      for (int l = 0; l < 4; l++) begin
        pattern[j][l] = 12'(random_next());
      end
    end
    for (int k = 0; k <= 256; k++) begin
      quarter_wave[k] = longint'($floor(32767.0 * $sin(2.0 * PI * k / 1024.0) + 0.5));
    end
    for (int l = 0; l < 4; l++) begin
      identity_set.offset[l] = 16'd0;
      identity_set.gain[l] = GAIN_UNITY;
    end
    for (int t = 0; t < TAPS; t++) begin
      identity_set.tap[t] = (t == CENTER) ? TAP_UNITY : 16'd0;
    end
    #(period * 3.0);

    // Power-up reset with the clock running
    @(posedge clk_smp);
    reset_partition("at power-up");

    if (test_name == "workload") begin
      workload();
    end else if (test_name == "all") begin
      all_tests();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
