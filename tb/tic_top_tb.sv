// Top-level testbench

`timescale 1ns / 1ps

module tic_top_tb;

  import tic_pkg::*;
  import tic_tb_pkg::*;

  // Bench sizes
  localparam int LATENCY = 11;
  localparam int RING = 256;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_LINES = 1 << 14;
  localparam int APB_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 40;
  localparam real RESET_LENGTH = 200.0;
  localparam real EDGE_TOLERANCE = 0.0005;

  // Stream sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_PROBE = 1;
  localparam int SOURCE_VECTOR = 2;
  localparam int SOURCE_SYNTH = 3;
  localparam int SOURCE_TURN = 4;

  // Expectation kinds
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_FILE = 1;
  localparam int EXPECT_IDENTITY = 2;
  localparam int EXPECT_OLD_NEW = 3;

  // Output check modes
  localparam int CHECK_OFF = 0;
  localparam int CHECK_STREAM = 1;
  localparam int CHECK_ZERO = 2;

  // Clock periods in ns
  real period_h = 8.403;
  real period_l = 11.357;
  real period_apb = 20.0;
  real period_scan = 40.0;

  // Clocks and resets
  logic clk_adc_h = 1'b0;
  logic clk_adc_l = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_scan = 1'b0;
  // Park clk_scan low at the end of its period while set
  bit scan_clock_stop = 1'b0;
  // Start the reset pins high, so that asserting them is an edge that the asynchronous resets see
  logic rst_smp_n = 1'b1;
  logic rst_apb_n = 1'b1;

  // Sample ports
  logic [47:0] adc_data = '0;
  logic adc_marker = 1'b0;
  wire [63:0] out_data;
  wire out_marker;
  wire out_clk;

  // APB ports
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire stat_band;
  wire stat_busy;
  wire stat_marker_error;
  wire stat_smp_reset;

  // Test ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  tic_top dut (
    .clk_adc_h(clk_adc_h),
    .clk_adc_l(clk_adc_l),
    .adc_data(adc_data),
    .adc_marker(adc_marker),
    .out_data(out_data),
    .out_marker(out_marker),
    .out_clk(out_clk),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .stat_band(stat_band),
    .stat_busy(stat_busy),
    .stat_marker_error(stat_marker_error),
    .stat_smp_reset(stat_smp_reset),
    .rst_smp_n(rst_smp_n),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int error_count = 0;
  int report_count = 0;
  bit finished = 1'b0;
  real watchdog_limit = 100000.0;
  int unsigned random_state = 32'h1234_5678;
  // Release rst_smp_n after rst_apb_n at power-up, so that the APB side sees the clk_smp reset
  bit smp_release_late = 1'b0;

  // Case vectors, two slots
  logic [51:0] input_0 [MAX_CYCLES];
  logic [51:0] input_1 [MAX_CYCLES];
  logic [67:0] expect_0 [MAX_CYCLES];
  logic [67:0] expect_1 [MAX_CYCLES];
  logic [67:0] expect_new_0 [MAX_CYCLES];
  logic [47:0] apb_0 [MAX_LINES];
  logic [47:0] apb_1 [MAX_LINES];
  logic [16:0] banks_0 [MAX_LINES];
  logic [16:0] banks_1 [MAX_LINES];
  logic [64:0] bins_0 [MAX_LINES];
  logic [64:0] bins_1 [MAX_LINES];
  logic [32:0] params_0 [256];
  logic [32:0] params_1 [256];
  int input_length [2];
  int expect_length [2];
  int expect_new_length;
  int apb_length [2];
  int bank_sets [2];
  int params_length [2];
  string case_name [2];

  // Clock edges
  real high_h;
  real low_h;
  real edge_time_h = -1.0;
  real edge_time_l = -1.0;

  // Clock and output monitor
  bit monitor_enable = 1'b0;
  bit output_watch = 1'b1;
  real rise_time = -100.0;
  real fall_time = -100.0;
  int rise_count = 0;
  int classified_count = 0;
  real smp_edge_time = -100.0;
  int smp_edge_source = -1;
  int smp_edges [2];
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  // Stream driver
  int drive_band = 0;
  bit follow_clock = 1'b0;
  int cycle = 0;
  int source_kind = SOURCE_ZERO;
  int source_slot = 0;
  int source_position = 0;
  bit source_repeat = 1'b0;
  int expect_mode = EXPECT_NONE;
  int follow_slot [2];
  int follow_position [2];
  int band_change_count = 0;
  int band_change_cycle = 0;
  int probe_state = 1;
  bit adc_drive_hold = 1'b0;

  // Synthetic periodic turn
  int synth_period = 64;
  int synth_phase = 0;
  int synth_early_at = -1;
  bit synth_drop = 1'b0;
  bit synth_marker_sent = 1'b0;

  // Calibration turn with a DC level per lane
  int turn_period = 64;
  int turn_phase = 0;
  int turn_empty_first = 0;
  int turn_empty_count = 0;
  int turn_level [4] = '{0, 0, 0, 0};

  // Expectation ring, indexed by input cycle
  int ring_kind [RING];
  logic [64:0] ring_value [RING];
  int ring_position [RING];
  int ring_cycle [RING];

  // Logs, indexed by cycle
  logic [64:0] out_log [MAX_CYCLES];
  int position_log [MAX_CYCLES];
  logic [48:0] input_log [MAX_CYCLES];

  // Output checking
  int check_mode = CHECK_OFF;
  bit awaiting_fresh = 1'b0;
  int fresh_deadline = 0;
  int fresh_cycle = 0;
  int settle_until = -1;
  int settle_last_mismatch = -1;
  int compared_count = 0;
  int mismatch_count = 0;
  real first_compare_time = 0.0;
  real last_compare_time = 0.0;
  bit zero_watch = 1'b0;
  int release_cycle = 0;

  // Apply step classification, indexed by vector position
  bit old_match [MAX_CYCLES];
  bit new_match [MAX_CYCLES];
  bit position_seen [MAX_CYCLES];

  // APB master
  bit apb_abort = 1'b0;
  bit apb_trace = 1'b0;
  // Drive these on PWDATA and PSTRB in reads, as a master with PSTRB tied high would; APB4 masters drive 0
  logic [31:0] read_pwdata = '0;
  logic [3:0] read_pstrb = '0;

  // Reporting

  task automatic note(string message);
    if (finished) begin
      return;
    end
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (report_count < REPORT_LIMIT) begin
      $display("[%0.3f ns] %s: ERROR %s", $realtime, test_name, message);
    end
    else if (report_count == REPORT_LIMIT) begin
      $display("[%0.3f ns] %s: further errors are counted but not printed", $realtime, test_name);
    end
    report_count++;
  endtask

  // Output mismatches have their own print limit, so other errors still show
  int stream_report_count = 0;

  task automatic fail_stream(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (stream_report_count < REPORT_LIMIT) begin
      $display("[%0.3f ns] %s: ERROR %s", $realtime, test_name, message);
    end
    else if (stream_report_count == REPORT_LIMIT) begin
      $display("[%0.3f ns] %s: further output mismatches are counted but not printed", $realtime, test_name);
    end
    stream_report_count++;
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0.3f ns] %s: finished with %0d errors", $realtime, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;

    // Hold the calling process so nothing runs after the verdict
    forever #1000.0;
  endtask

  // Draw pseudo-random numbers (xorshift)
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Clock generators

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_h));
    period_ps = $rtoi(period_h * 1000.0 + 0.5);
    high_h = (period_ps / 2) / 1000.0;
    low_h = (period_ps - period_ps / 2) / 1000.0;
    #5.0;
    forever begin
      clk_adc_h = 1'b1;
      #(high_h);
      clk_adc_h = 1'b0;
      #(low_h);
    end
  end

  initial begin
    #7.301;
    forever begin
      clk_adc_l = 1'b1;
      #5.678;
      clk_adc_l = 1'b0;
      #5.679;
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_apb = 1'b1;
      #(period_apb / 2.0);
      clk_apb = 1'b0;
      #(period_apb / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      if (scan_clock_stop) begin
        wait (!scan_clock_stop);
      end
      clk_scan = 1'b1;
      #(period_scan / 2.0);
      clk_scan = 1'b0;
      #(period_scan / 2.0);
    end
  end

  // Watchdog

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_limit));
        finish_run();
      end
    end
  end

  // Clock phases and output changes
  // out_clk is clk_smp brought out beside the data, so every phase of clk_smp is measured here with
  // the resolution of the simulator, and the outputs may change only on its rising edges.

  always @(posedge out_clk) begin
    if (monitor_enable) begin
      if (rise_count > classified_count + 1) begin
        fail($sformatf("clk_smp rose at %0.3f ns away from every ADC clock rising edge", rise_time));
        classified_count = rise_count - 1;
      end
      if (fall_time > rise_time && $realtime - fall_time < shortest_low) begin
        shortest_low = $realtime - fall_time;
      end
      if (fall_time > rise_time && $realtime - fall_time < period_h / 2.0 - 0.002) begin
        fail($sformatf("clk_smp low phase of %0.3f ns ending at %0.3f ns, shorter than half a clk_adc_h period",
                       $realtime - fall_time, $realtime));
      end
    end
    rise_time = $realtime;
    rise_count++;
  end

  always @(negedge out_clk) begin
    if (monitor_enable && rise_time > fall_time) begin
      if ($realtime - rise_time < shortest_high) begin
        shortest_high = $realtime - rise_time;
      end
      if ($realtime - rise_time < period_h / 2.0 - 0.002) begin
        fail($sformatf("clk_smp high phase of %0.3f ns ending at %0.3f ns, shorter than half a clk_adc_h period",
                       $realtime - rise_time, $realtime));
      end
    end
    fall_time = $realtime;
  end

  always @(out_data or out_marker) begin
    if (monitor_enable && output_watch && ($realtime > rise_time + EDGE_TOLERANCE || $realtime < rise_time - EDGE_TOLERANCE)) begin
      fail($sformatf("output changed at %0.3f ns, away from a rising edge of out_clk (last at %0.3f ns)", $realtime,
                     rise_time));
    end
  end

  // Classify a clk_smp rising edge by the ADC clock edge it sits on
  task automatic classify_edge(int source, real edge_at);
    real other;
    if (!monitor_enable) begin
      return;
    end
    other = source == 0 ? edge_time_l : edge_time_h;

    // Give an edge that both ADC clocks share to the one the driver follows
    if (source != drive_band && other > edge_at - EDGE_TOLERANCE && other < edge_at + EDGE_TOLERANCE) begin
      return;
    end
    if (rise_count == classified_count + 1 && rise_time > edge_at - EDGE_TOLERANCE
        && rise_time < edge_at + EDGE_TOLERANCE) begin
      classified_count = rise_count;
      smp_edges[source]++;
      smp_edge_source = source;
      smp_edge_time = edge_at;
      if (!follow_clock && source != drive_band) begin
        fail($sformatf("clk_smp edge at %0.3f ns comes from clk_adc_%s, expected clk_adc_%s", edge_at,
                       source == 0 ? "h" : "l", drive_band == 0 ? "h" : "l"));
      end
    end
  endtask

  // Flag a clk_smp edge that no ADC clock edge explains
  task automatic check_unclassified();
    if (monitor_enable && rise_count != classified_count && $realtime - rise_time > 0.6) begin
      fail($sformatf("clk_smp rose at %0.3f ns away from every ADC clock rising edge", rise_time));
      classified_count = rise_count;
    end
  endtask

  task automatic monitor_start();
    classified_count = rise_count;
    smp_edge_source = -1;
    fall_time = -100.0;
    rise_time = -100.0;
    monitor_enable = 1'b1;
  endtask

  // Edge processes

  initial begin
    forever begin
      real edge_at;
      @(posedge clk_adc_h);
      edge_at = $realtime;
      edge_time_h = edge_at;
      #0.5;
      classify_edge(0, edge_at);
      #0.5;
      edge_step(0, edge_at);
    end
  end

  initial begin
    forever begin
      real edge_at;
      @(posedge clk_adc_l);
      edge_at = $realtime;
      edge_time_l = edge_at;
      #0.5;
      classify_edge(1, edge_at);
      #0.5;
      edge_step(1, edge_at);
    end
  end

  // Zero output during reset
  initial begin
    forever begin
      #0.5;
      if (zero_watch && {out_marker, out_data} !== 65'd0) begin
        fail_stream($sformatf("output %h marker %b while rst_smp_n is asserted, expected 0", out_data, out_marker));
      end
    end
  end

  // Test mode changes only inside both resets, after the initial value at time zero
  always @(test_mode) begin
    if ($realtime > 0.0 && (rst_smp_n !== 1'b0 || rst_apb_n !== 1'b0)) begin
      fail($sformatf("test_mode changed to %b with rst_smp_n %b and rst_apb_n %b, expected both asserted", test_mode,
                     rst_smp_n, rst_apb_n));
    end
  end

  // Stream step on a rising edge of an ADC clock, 1 ns after it
  task automatic edge_step(int source, real edge_at);
    bit smp_edge;
    if (adc_drive_hold) begin
      return;
    end
    smp_edge = monitor_enable && smp_edge_source == source && smp_edge_time > edge_at - EDGE_TOLERANCE
               && smp_edge_time < edge_at + EDGE_TOLERANCE;
    check_unclassified();
    if (follow_clock && source != drive_band && smp_edge) begin
      band_changed(source);
    end
    if (source != drive_band) begin
      return;
    end
    cycle_step(!follow_clock || smp_edge);
  endtask

  // Move the driver to the clock that clk_smp now runs on
  task automatic band_changed(int band);
    drive_band = band;
    band_change_count++;
    band_change_cycle = cycle + 1;
    for (int index = 0; index < RING; index++) begin
      ring_kind[index] = EXPECT_NONE;
    end
    settle_until = cycle + 64;
    settle_last_mismatch = -1;
    if (follow_slot[band] >= 0) begin
      source_kind = SOURCE_VECTOR;
      source_slot = follow_slot[band];
      source_position = follow_position[band];
    end
    note($sformatf("first clk_smp edge from clk_adc_%s at %0.3f ns (cycle %0d)", band == 0 ? "h" : "l",
                   smp_edge_time, band_change_cycle));
  endtask

  // One clk_smp cycle: check the output, then drive the next input
  task automatic cycle_step(bit compare);
    logic [64:0] sample;
    cycle++;
    sample = {out_marker, out_data};
    if (cycle < MAX_CYCLES) begin
      out_log[cycle] = sample;
    end
    if (compare) begin
      check_output(sample);
    end
    drive_input();
  endtask

  // Vector access

  function automatic logic [51:0] input_word(int slot, int position);
    if (slot == 0) begin
      return input_0[position];
    end
    return input_1[position];
  endfunction

  function automatic logic [67:0] expect_word(int slot, int position);
    if (slot == 0) begin
      return expect_0[position];
    end
    return expect_1[position];
  endfunction

  function automatic logic [47:0] apb_line(int slot, int line);
    if (slot == 0) begin
      return apb_0[line];
    end
    return apb_1[line];
  endfunction

  function automatic logic [15:0] bank_word(int slot, int line);
    if (slot == 0) begin
      return banks_0[line][15:0];
    end
    return banks_1[line][15:0];
  endfunction

  function automatic logic [64:0] bin_word(int slot, int line);
    if (slot == 0) begin
      return bins_0[line];
    end
    return bins_1[line];
  endfunction

  function automatic int param(int slot, int index);
    if (slot == 0) begin
      return int'(params_0[index][31:0]);
    end
    return int'(params_1[index][31:0]);
  endfunction

  // Synthetic turn data, lane 1 carries a DC offset of 100 codes
  function automatic logic [47:0] synth_data(int phase);
    logic [47:0] word;
    int value;
    for (int lane = 0; lane < 4; lane++) begin
      value = ((phase * 37 + lane * 11) % 64) - 32;
      if (lane == 1) begin
        value += 100;
      end
      word[12 * lane +: 12] = 12'(value);
    end
    return word;
  endfunction

  // Calibration turn data, a pattern on the lane levels outside the empty cycles
  function automatic logic [47:0] turn_data(int phase);
    logic [47:0] word;
    int value;
    for (int lane = 0; lane < 4; lane++) begin
      value = turn_level[lane];
      if (phase < turn_empty_first || phase >= turn_empty_first + turn_empty_count) begin
        value += ((phase * 29 + lane * 13) % 64) - 32;
      end
      word[12 * lane +: 12] = 12'(value);
    end
    return word;
  endfunction

  // Drive the next input word and record its expected output
  task automatic drive_input();
    logic [48:0] word;
    int kind;
    int position;
    int slot;
    kind = EXPECT_NONE;
    position = -1;
    word = '0;
    case (source_kind)
      SOURCE_PROBE: begin
        probe_state = probe_state * 1103515245 + 12345;
        word = {1'b0, 16'(probe_state >> 8), 16'(probe_state >> 3), 16'(probe_state)};
      end
      SOURCE_VECTOR: begin
        position = source_position;
        word = input_word(source_slot, position)[48:0];
        kind = expect_mode;
        source_position++;
        if (source_position >= input_length[source_slot]) begin
          if (source_repeat) begin
            source_position = 0;
          end
          else begin
            source_kind = SOURCE_ZERO;
          end
        end
      end
      SOURCE_SYNTH: begin
        if (synth_early_at >= 0 && synth_phase == synth_early_at) begin
          synth_phase = 0;
          synth_early_at = -1;
          synth_marker_sent = 1'b1;
          word = {1'b1, synth_data(0)};
        end
        else begin
          word = {synth_phase == 0 && !synth_drop, synth_data(synth_phase)};
          if (synth_phase == 0 && synth_drop) begin
            synth_drop = 1'b0;
            synth_marker_sent = 1'b1;
          end
        end
        synth_phase = (synth_phase + 1) % synth_period;
      end
      SOURCE_TURN: begin
        word = {turn_phase == 0, turn_data(turn_phase)};
        turn_phase = (turn_phase + 1) % turn_period;
      end
      default: begin
        word = '0;
      end
    endcase
    adc_data = word[47:0];
    adc_marker = word[48];
    slot = cycle % RING;
    ring_cycle[slot] = cycle;
    ring_position[slot] = position;
    ring_kind[slot] = EXPECT_NONE;
    if (cycle < MAX_CYCLES) begin
      position_log[cycle] = position;
      input_log[cycle] = word;
    end
    if (kind == EXPECT_FILE && position < expect_length[source_slot]) begin
      ring_kind[slot] = EXPECT_FILE;
      ring_value[slot] = expect_word(source_slot, position)[64:0];
    end
    else if (kind == EXPECT_IDENTITY || (source_kind != SOURCE_VECTOR && expect_mode == EXPECT_IDENTITY)) begin
      ring_kind[slot] = EXPECT_IDENTITY;
      ring_value[slot] = identity_output(word);
    end
    else if (kind == EXPECT_OLD_NEW && position < expect_length[0] && position < expect_new_length) begin
      ring_kind[slot] = EXPECT_OLD_NEW;
      ring_value[slot] = expect_0[position][64:0];
    end
  endtask

  // Compare the output of this cycle with the input cycle LATENCY cycles back
  task automatic check_output(logic [64:0] sample);
    int input_cycle;
    int slot;
    int position;
    logic [64:0] expected;
    bit good;
    if (check_mode == CHECK_OFF) begin
      return;
    end
    if (check_mode == CHECK_ZERO) begin
      if (sample !== 65'd0) begin
        fail_stream($sformatf("cycle %0d: output %h marker %b, expected 0 in reset", cycle, sample[63:0], sample[64]));
      end
      return;
    end
    input_cycle = cycle - LATENCY;
    if (input_cycle < 0) begin
      return;
    end
    slot = input_cycle % RING;
    if (ring_cycle[slot] != input_cycle || ring_kind[slot] == EXPECT_NONE) begin
      return;
    end
    position = ring_position[slot];
    expected = ring_value[slot];
    if (ring_kind[slot] == EXPECT_OLD_NEW) begin
      old_match[position] = sample === expect_0[position][64:0];
      new_match[position] = sample === expect_new_0[position][64:0];
      position_seen[position] = 1'b1;
      if (!old_match[position] && !new_match[position]) begin
        fail_stream($sformatf("cycle %0d, line %0d: output %h marker %b matches neither set (old %h, new %h)", cycle,
                       position, sample[63:0], sample[64], expect_0[position][63:0], expect_new_0[position][63:0]));
      end
      count_compare();
      return;
    end
    good = sample === expected;
    if (awaiting_fresh) begin
      if (good && sample != 65'd0) begin
        awaiting_fresh = 1'b0;
        fresh_cycle = cycle;
        note($sformatf("fresh data on the output at cycle %0d", cycle));
      end
      else if (sample !== 65'd0 && !good) begin
        fail_stream($sformatf("cycle %0d after reset: output %h marker %b, expected 0 or %h marker %b", cycle,
                       sample[63:0], sample[64], expected[63:0], expected[64]));
      end
      else if (cycle > fresh_deadline) begin
        fail_stream($sformatf("cycle %0d: no fresh data on the output by the deadline", cycle));
        awaiting_fresh = 1'b0;
      end
      return;
    end
    if (!good && cycle <= settle_until) begin
      settle_last_mismatch = cycle;
      return;
    end
    if (!good) begin
      mismatch_count++;
      fail_stream($sformatf("cycle %0d (input cycle %0d, line %0d): expected %h marker %b, got %h marker %b", cycle,
                     input_cycle, position, expected[63:0], expected[64], sample[63:0], sample[64]));
    end
    count_compare();
  endtask

  task automatic count_compare();
    if (compared_count == 0) begin
      first_compare_time = $realtime;
    end
    last_compare_time = $realtime;
    compared_count++;
  endtask

  task automatic reset_counts();
    compared_count = 0;
    mismatch_count = 0;
  endtask

  // Corrected samples per microsecond over the compared cycles
  function automatic real measured_msps();
    if (compared_count < 2) begin
      return 0.0;
    end
    return 4.0 * (compared_count - 1) * 1000.0 / (last_compare_time - first_compare_time);
  endfunction

  // Wait helpers

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge clk_apb);
    #1.0;
  endtask

  // Vector loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(int slot, string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    for (int index = 0; index < MAX_CYCLES; index++) begin
      if (slot == 0) begin
        input_0[index] = '1;
        expect_0[index] = '1;
        expect_new_0[index] = '1;
      end
      else begin
        input_1[index] = '1;
        expect_1[index] = '1;
      end
    end
    for (int index = 0; index < MAX_LINES; index++) begin
      if (slot == 0) begin
        apb_0[index] = '1;
        banks_0[index] = '1;
        bins_0[index] = '1;
      end
      else begin
        apb_1[index] = '1;
        banks_1[index] = '1;
        bins_1[index] = '1;
      end
    end
    for (int index = 0; index < 256; index++) begin
      if (slot == 0) begin
        params_0[index] = '1;
      end
      else begin
        params_1[index] = '1;
      end
    end
    if (!file_exists({folder, "input.hex"}) || !file_exists({folder, "apb.hex"})
        || !file_exists({folder, "params.hex"})) begin
      fail($sformatf("case %s is missing input.hex, apb.hex or params.hex", name));
      finish_run();
    end

    // Read the files present
    if (slot == 0) begin
      $readmemh({folder, "input.hex"}, input_0);
      $readmemh({folder, "apb.hex"}, apb_0);
      $readmemh({folder, "params.hex"}, params_0);
      if (file_exists({folder, "expect.hex"})) $readmemh({folder, "expect.hex"}, expect_0);
      if (file_exists({folder, "expect_old.hex"})) $readmemh({folder, "expect_old.hex"}, expect_0);
      if (file_exists({folder, "expect_new.hex"})) $readmemh({folder, "expect_new.hex"}, expect_new_0);
      if (file_exists({folder, "banks.hex"})) $readmemh({folder, "banks.hex"}, banks_0);
      if (file_exists({folder, "bins.hex"})) $readmemh({folder, "bins.hex"}, bins_0);
    end
    else begin
      $readmemh({folder, "input.hex"}, input_1);
      $readmemh({folder, "apb.hex"}, apb_1);
      $readmemh({folder, "params.hex"}, params_1);
      if (file_exists({folder, "expect.hex"})) $readmemh({folder, "expect.hex"}, expect_1);
      if (file_exists({folder, "banks.hex"})) $readmemh({folder, "banks.hex"}, banks_1);
      if (file_exists({folder, "bins.hex"})) $readmemh({folder, "bins.hex"}, bins_1);
    end

    // Count the lines read
    input_length[slot] = 0;
    while (input_length[slot] < MAX_CYCLES && input_word(slot, input_length[slot])[51:49] == 3'b000) begin
      input_length[slot]++;
    end
    expect_length[slot] = 0;
    while (expect_length[slot] < MAX_CYCLES && expect_word(slot, expect_length[slot])[67:65] == 3'b000) begin
      expect_length[slot]++;
    end
    expect_new_length = 0;
    if (slot == 0) begin
      while (expect_new_length < MAX_CYCLES && expect_new_0[expect_new_length][67:65] == 3'b000) begin
        expect_new_length++;
      end
    end
    apb_length[slot] = 0;
    while (apb_length[slot] < MAX_LINES && apb_line(slot, apb_length[slot]) != '1) begin
      apb_length[slot]++;
    end
    bank_sets[slot] = 0;
    while ((bank_sets[slot] + 1) * 12 <= MAX_LINES
           && (slot == 0 ? banks_0[bank_sets[slot] * 12 + 11][16] : banks_1[bank_sets[slot] * 12 + 11][16]) == 1'b0) begin
      bank_sets[slot]++;
    end
    params_length[slot] = 0;
    while (params_length[slot] < 256 && (slot == 0 ? params_0[params_length[slot]][32] : params_1[params_length[slot]][32]) == 1'b0) begin
      params_length[slot]++;
    end
    note($sformatf("case %s: %0d input, %0d expect, %0d apb, %0d bank sets, %0d params", name, input_length[slot],
                   expect_length[slot], apb_length[slot], bank_sets[slot], params_length[slot]));
    if (param(slot, 0) != TAPS) begin
      fail($sformatf("case %s was written for TAPS = %0d, the package has %0d", name, param(slot, 0), TAPS));
      finish_run();
    end
    if (input_length[slot] == 0 || params_length[slot] < 7) begin
      fail($sformatf("case %s has no input lines or too few parameters", name));
      finish_run();
    end
  endtask

  // APB master
  // Signals are driven 1 ns after a clk_apb rising edge and sampled 1 ns before the next one.

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit start_now, output logic [31:0] read_data,
                            output logic error, output bit done);
    int waited;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (!start_now) begin
      @(posedge clk_apb);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : read_pwdata;
    apb_pstrb = write ? strobe : read_pstrb;
    @(posedge clk_apb);
    #1.0;
    if (apb_abort) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    while (!done) begin
      #(period_apb - 2.0);
      if (apb_abort || waited >= APB_TIMEOUT) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
      waited++;
      @(posedge clk_apb);
      #1.0;
    end
    apb_idle();
    if (!done && !apb_abort) begin
      fail($sformatf("APB %s of 0x%04h got no PREADY within %0d cycles", write ? "write" : "read", address,
                     APB_TIMEOUT));
    end
    if (apb_trace) begin
      note($sformatf("APB %s 0x%04h data 0x%08h strobe %b: %s PSLVERR %b", write ? "write" : "read", address,
                     write ? write_data : read_data, strobe, done ? "done" : "aborted", error));
    end
  endtask

  task automatic apb_write_strobe(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] read_data;
    logic error;
    bit done;
    apb_access(1'b1, address, data, strobe, 1'b0, read_data, error, done);
    if (done && error !== 1'b0) begin
      fail($sformatf("APB write of 0x%08h to 0x%04h: PSLVERR %b, expected 0", data, address, error));
    end
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    apb_write_strobe(address, data, 4'hF);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    logic error;
    bit done;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data, error, done);
    if (done && error !== 1'b0) begin
      fail($sformatf("APB read of 0x%04h: PSLVERR %b, expected 0", address, error));
    end
  endtask

  // Read a register and compare the bits under a mask
  task automatic apb_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data,
                     expected, mask));
    end
  endtask

  // Read a 16-bit bank field; the reserved upper half reads 0
  task automatic read_bank_field(int band, int lane, int field, output logic [15:0] value);
    logic [31:0] data;
    apb_read(bank_address(band, lane, field), data);
    value = data[15:0];
    if (data[31:16] != 16'h0) begin
      fail($sformatf("bank %0d lane %0d field %0d reads 0x%08h, reserved bits not zero", band, lane, field, data));
    end
  endtask

  // Read the twelve bank words of one band
  task automatic read_banks(int band, output logic [15:0] words [12]);
    for (int lane = 0; lane < 4; lane++) begin
      for (int field = 0; field < 3; field++) begin
        read_bank_field(band, lane, field, words[lane * 3 + field]);
      end
    end
  endtask

  // Check the banks of one band against twelve words
  task automatic expect_banks(int band, logic [15:0] expected [12], string label);
    logic [15:0] words [12];
    logic [31:0] index;
    read_banks(band, words);
    for (int word = 0; word < 12; word++) begin
      if (words[word] !== expected[word]) begin
        fail($sformatf("%s: bank %0d lane %0d %s reads 0x%04h, expected 0x%04h", label, band, word / 3,
                       word % 3 == 0 ? "offset" : word % 3 == 1 ? "gain" : "skew", words[word], expected[word]));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(bank_address(band, lane, FIELD_INDEX), index);
      if (index !== 32'(skew_index(words[lane * 3 + 2]))) begin
        fail($sformatf("%s: bank %0d lane %0d index reads %0d, expected %0d for skew 0x%04h", label, band, lane,
                       index, skew_index(words[lane * 3 + 2]), words[lane * 3 + 2]));
      end
    end
  endtask

  function automatic void identity_words(output logic [15:0] words [12]);
    for (int lane = 0; lane < 4; lane++) begin
      words[lane * 3] = 16'h0000;
      words[lane * 3 + 1] = GAIN_RESET;
      words[lane * 3 + 2] = 16'h0000;
    end
  endfunction

  // Replay a case's APB writes; a band change in CTRL is done first so the stream can follow it
  task automatic program_case(int slot, bit skip_ctrl);
    logic [47:0] line;
    for (int index = 0; index < apb_length[slot]; index++) begin
      line = apb_line(slot, index);
      if (skip_ctrl && line[47:32] == ADDR_CTRL) begin
        continue;
      end
      if (line[47:32] == ADDR_CTRL && int'(line[0]) != drive_band) begin
        switch_band(int'(line[0]), line[31:0]);
      end
      else begin
        apb_write(line[47:32], line[31:0]);
      end
    end
    wait_loader_idle();
    note($sformatf("programmed %0d writes of case %s", apb_length[slot], case_name[slot]));
  endtask

  function automatic logic [31:0] case_ctrl(int slot);
    logic [47:0] line;
    for (int index = 0; index < apb_length[slot]; index++) begin
      line = apb_line(slot, index);
      if (line[47:32] == ADDR_CTRL) begin
        return line[31:0];
      end
    end
    return 32'h0;
  endfunction

  // Write CTRL with a new band and move the driver once clk_smp follows
  task automatic switch_band(int band, logic [31:0] ctrl_value);
    real start;
    int previous_source;
    previous_source = source_kind;
    if (source_kind == SOURCE_ZERO) begin
      source_kind = SOURCE_PROBE;
    end
    follow_clock = 1'b1;
    start = $realtime;
    apb_write(ADDR_CTRL, ctrl_value);
    while (drive_band != band && $realtime - start < 5000.0) begin
      #10.0;
    end
    if (drive_band != band) begin
      fail($sformatf("clk_smp did not move to clk_adc_%s within 5 us of the CTRL write", band == 0 ? "h" : "l"));
    end
    wait_cycles(16);
    follow_clock = 1'b0;
    if (previous_source == SOURCE_ZERO) begin
      source_kind = SOURCE_ZERO;
      wait_cycles(16);
    end
  endtask

  // Start a vector stream at the next cycle
  task automatic start_stream(int slot, int position, bit repeat_stream, int expectation);
    source_slot = slot;
    source_position = position;
    source_repeat = repeat_stream;
    expect_mode = expectation;
    source_kind = SOURCE_VECTOR;
  endtask

  task automatic wait_stream_end();
    wait (source_kind != SOURCE_VECTOR);
    wait_cycles(LATENCY + 4);
  endtask

  // Power-on reset and first checks
  task automatic bring_up();
    logic [31:0] data;
    real start;
    for (int index = 0; index < RING; index++) begin
      ring_kind[index] = EXPECT_NONE;
      ring_cycle[index] = -1;
    end
    follow_slot[0] = -1;
    follow_slot[1] = -1;
    smp_edges[0] = 0;
    smp_edges[1] = 0;
    monitor_enable = 1'b0;
    check_mode = CHECK_OFF;
    follow_clock = 1'b0;
    awaiting_fresh = 1'b0;
    source_kind = SOURCE_ZERO;
    expect_mode = EXPECT_NONE;
    apb_idle();
    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    drive_band = 0;
    #300.0;
    rst_apb_n = 1'b1;
    if (smp_release_late) begin
      #(5.0 * period_apb);
    end
    rst_smp_n = 1'b1;
    note(smp_release_late ? "resets released, rst_smp_n five clk_apb cycles after rst_apb_n" : "resets released");
    wait_apb_cycles(4);
    monitor_start();
    start = $realtime;
    data = 32'h1;
    while (data[0] && $realtime - start < 2000.0) begin
      apb_read(ADDR_STATUS, data);
    end
    if (data[0]) begin
      fail("STATUS.smp_reset still set 2 us after reset release");
    end
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Check the power-up value of smp_reset_seen, which only a late rst_smp_n release sets
    if (smp_release_late) begin
      expect_reset_flags(1'b0, 1'b1, "STATUS after power-up with rst_smp_n released last");
    end
    else begin
      expect_reset_flags(1'b0, 1'b0, "STATUS after power-up with both resets released together");
    end
  endtask

  // Compare STATUS.smp_reset, STATUS.smp_reset_seen and the reserved bits
  task automatic expect_reset_flags(bit smp_reset, bit seen, string label);
    apb_expect(ADDR_STATUS, (seen ? STATUS_RESET_SEEN : 32'h0) | (smp_reset ? STATUS_SMP_RESET : 32'h0),
               ~32'h0000_000E, label);
  endtask

  // Latency by the marker: first output marker after the first input marker
  function automatic int latency_by_marker(int first_cycle, int last_cycle);
    int input_cycle;
    input_cycle = -1;
    for (int index = first_cycle; index <= last_cycle && index < MAX_CYCLES; index++) begin
      if (input_cycle < 0 && input_log[index][48]) begin
        input_cycle = index;
      end
      else if (input_cycle >= 0 && out_log[index][64]) begin
        return index - input_cycle;
      end
    end
    return -1;
  endfunction

  // Latency by data: the lag at which the output log matches the expected lines best
  function automatic int latency_by_data(int slot, int first_cycle, int last_cycle, int lane, output int matched,
                                         output int considered);
    int best_lag;
    int best;
    int count;
    int total;
    int position;
    logic [64:0] expected;
    logic [64:0] got;
    best_lag = -1;
    best = -1;
    considered = 0;
    for (int lag = 1; lag <= 40; lag++) begin
      count = 0;
      total = 0;
      for (int index = first_cycle; index + lag <= last_cycle && index + lag < MAX_CYCLES; index++) begin
        position = position_log[index];
        if (position < 0 || position >= expect_length[slot]) begin
          continue;
        end
        expected = expect_word(slot, position)[64:0];
        got = out_log[index + lag];
        if (lane >= 0) begin
          if (expected[16 * lane +: 16] == 16'h0 && got[16 * lane +: 16] == 16'h0) begin
            continue;
          end
          total++;
          if (expected[16 * lane +: 16] == got[16 * lane +: 16]) begin
            count++;
          end
        end
        else begin
          total++;
          if (expected[63:0] == got[63:0]) begin
            count++;
          end
        end
      end
      if (count > best) begin
        best = count;
        best_lag = lag;
        considered = total;
      end
    end
    matched = best;
    return best_lag;
  endfunction

  // Runs

  // Sustained func_h stream
  task automatic run_workload();
    int first;
    int last;
    int by_marker;
    int by_data;
    int matched;
    int considered;
    watchdog_limit = 60000.0;
    load_case(0, "workload_h");
    bring_up();
    program_case(0, 1'b0);
    check_mode = CHECK_STREAM;
    reset_counts();
    first = cycle + 1;
    start_stream(0, 0, 1'b0, EXPECT_FILE);
    note("streaming workload_h");
    wait_stream_end();
    last = cycle;
    note($sformatf("compared %0d outputs, %0d mismatches", compared_count, mismatch_count));
    if (compared_count != input_length[0]) begin
      fail($sformatf("compared %0d outputs, expected %0d", compared_count, input_length[0]));
    end
    by_marker = latency_by_marker(first, last);
    by_data = latency_by_data(0, first, last, -1, matched, considered);
    note($sformatf("latency by marker %0d cycles, by data %0d cycles (%0d of %0d lines)", by_marker, by_data,
                   matched, considered));
    if (by_marker != LATENCY || by_data != LATENCY) begin
      fail($sformatf("measured latency %0d (marker) and %0d (data), specified %0d", by_marker, by_data, LATENCY));
    end
    check_rate(measured_msps(), period_h, "band H");
    $display("FIGURE msps_h %0.2f", measured_msps());
    $display("FIGURE latency_cycles %0d", by_data);
    note($sformatf("shortest clk_smp phases seen: high %0.3f ns, low %0.3f ns", shortest_high, shortest_low));
  endtask

  // Band switch H to L and back with data running
  task automatic run_band_switch();
    logic [31:0] status;
    int previous;
    real msps_l;
    int set_start_h;
    watchdog_limit = 40000.0;
    load_case(0, "workload_h");
    load_case(1, "workload_l");
    set_start_h = param(0, 6);
    bring_up();
    program_case(1, 1'b1);
    program_case(0, 1'b0);
    check_mode = CHECK_STREAM;
    reset_counts();
    start_stream(0, 0, 1'b0, EXPECT_FILE);
    wait_cycles(300);
    note($sformatf("H phase: %0d outputs compared, %0d mismatches", compared_count, mismatch_count));

    // Switch to L with data running
    follow_slot[1] = 1;
    follow_position[1] = param(1, 6);
    follow_slot[0] = 0;
    follow_position[0] = set_start_h;
    follow_clock = 1'b1;
    previous = band_change_count;
    note("writing CTRL.band = L");
    apb_write(ADDR_CTRL, 32'h1);
    wait_band_change(previous);
    expect_mode = EXPECT_FILE;
    wait_cycles(70);
    reset_counts();
    wait_cycles(400);
    msps_l = measured_msps();
    report_settle("L");
    note($sformatf("L phase: %0d outputs compared, %0d mismatches", compared_count, mismatch_count));
    if (compared_count < 390) begin
      fail($sformatf("only %0d outputs compared in band L", compared_count));
    end
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || stat_band !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h, stat_band %b after the switch to L", status, stat_band));
    end
    check_rate(msps_l, period_l, "band L");
    $display("FIGURE msps_l %0.2f", msps_l);

    // Back to H
    previous = band_change_count;
    note("writing CTRL.band = H");
    apb_write(ADDR_CTRL, 32'h0);
    wait_band_change(previous);
    wait_cycles(70);
    reset_counts();
    wait_cycles(300);
    report_settle("H");
    note($sformatf("H phase: %0d outputs compared, %0d mismatches, %0.2f MS/s", compared_count, mismatch_count,
                   measured_msps()));
    if (compared_count < 290) begin
      fail($sformatf("only %0d outputs compared back in band H", compared_count));
    end
    apb_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0 || stat_band !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h, stat_band %b after the switch back to H", status, stat_band));
    end
    follow_clock = 1'b0;
    note($sformatf("shortest clk_smp phases seen: high %0.3f ns, low %0.3f ns; edges from H %0d, from L %0d",
                   shortest_high, shortest_low, smp_edges[0], smp_edges[1]));
  endtask

  // Four corrected samples in every cycle of the ADC clock, with no gap
  task automatic check_rate(real msps, real period, string label);
    if (msps < 4000.0 / period - 0.05 || msps > 4000.0 / period + 0.05) begin
      fail($sformatf("%s: %0.2f corrected MS/s, expected %0.2f", label, msps, 4000.0 / period));
    end
  endtask

  task automatic wait_band_change(int previous);
    real start;
    start = $realtime;
    while (band_change_count == previous && $realtime - start < 5000.0) begin
      #10.0;
    end
    if (band_change_count == previous) begin
      fail("clk_smp did not change its source within 5 us of the CTRL write");
      finish_run();
    end
  endtask

  task automatic report_settle(string band);
    if (settle_last_mismatch < 0) begin
      note($sformatf("band %s: every output after the switch matched", band));
    end
    else begin
      note($sformatf("band %s: last mismatch %0d cycles after the first edge of the new clock", band,
                     settle_last_mismatch - band_change_cycle));
    end
  endtask

  // Wait until the loader is idle, as the case conventions ask before streaming
  task automatic wait_loader_idle();
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'h0004_0000;
    while (status[18] && $realtime - start < 20000.0) begin
      apb_read(ADDR_MEAS_STATUS, status);
    end
    if (status[18]) begin
      fail("MEAS_STATUS.loader_busy still set 20 us after programming");
    end
  endtask

  // Apply at a marker in mid-stream
  task automatic run_apply_step();
    int start_line;
    int last_marker;
    int switch_line;
    int first_new;
    int seen;
    watchdog_limit = 40000.0;
    load_case(0, "apply_step");
    for (int index = 0; index < MAX_LINES; index++) begin
      apb_1[index] = '1;
    end
    if (!file_exists("tests/cases/apply_step/apb_new.hex")) begin
      fail("case apply_step has no apb_new.hex");
      finish_run();
    end
    $readmemh("tests/cases/apply_step/apb_new.hex", apb_1);
    apb_length[1] = 0;
    while (apb_length[1] < MAX_LINES && apb_1[apb_length[1]] != '1) begin
      apb_length[1]++;
    end
    case_name[1] = "apply_step (new set)";
    start_line = param(0, 7);
    last_marker = param(0, 8);
    if (expect_new_length != input_length[0] || expect_length[0] != input_length[0]) begin
      fail("apply_step needs expect_old.hex and expect_new.hex as long as input.hex");
      finish_run();
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      old_match[index] = 1'b0;
      new_match[index] = 1'b0;
      position_seen[index] = 1'b0;
    end
    bring_up();
    program_case(0, 1'b0);
    check_mode = CHECK_STREAM;
    reset_counts();
    start_stream(0, 0, 1'b0, EXPECT_OLD_NEW);
    note("streaming apply_step");
    wait (source_kind != SOURCE_VECTOR || source_position >= start_line);
    note($sformatf("writing the new set from input line %0d", source_position));
    program_case(1, 1'b0);
    wait_stream_end();

    // Find the one switch from the old set to the new set
    seen = 0;
    first_new = -1;
    for (int line = 0; line < input_length[0]; line++) begin
      if (position_seen[line]) begin
        seen++;
      end
      if (first_new < 0 && position_seen[line] && new_match[line] && !old_match[line]) begin
        first_new = line;
      end
    end
    if (seen != input_length[0]) begin
      fail($sformatf("compared %0d of %0d output lines", seen, input_length[0]));
    end
    if (first_new < 0) begin
      fail("the new set never reached the output");
      return;
    end
    switch_line = first_new;
    while (switch_line > 0 && !input_0[switch_line][48] && new_match[switch_line - 1]) begin
      switch_line--;
    end
    if (!input_0[switch_line][48]) begin
      fail($sformatf("the new set starts at line %0d, which is not a marker line", first_new));
    end
    for (int line = 0; line < input_length[0]; line++) begin
      if (line < switch_line && !old_match[line]) begin
        fail($sformatf("line %0d before the switch at line %0d does not match the old set", line, switch_line));
      end
      if (line >= switch_line && !new_match[line]) begin
        fail($sformatf("line %0d after the switch at line %0d does not match the new set", line, switch_line));
      end
    end
    if (switch_line <= start_line || switch_line > last_marker) begin
      fail($sformatf("switch at line %0d, outside lines %0d to %0d", switch_line, start_line + 1, last_marker));
    end
    note($sformatf("new set from marker line %0d (writes began at line %0d), %0d lines compared", switch_line,
                   start_line, seen));

    // Applies that meet
    apply_pair();
    apply_during_update();
    apply_enable_clear();
  endtask

  // Datapath sample of a case input, zero outside the stream
  function automatic int case_sample(int slot, int index);
    logic [51:0] word;
    if (index < 0 || index >= 4 * input_length[slot]) begin
      return 0;
    end
    word = input_word(slot, index / 4);
    return int'($signed(word[12 * (index % 4) +: 12]));
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Coefficients read back from the registers
  int read_offset [4];
  int read_gain [4];
  int read_tap [4][8];

  // Output y(index) from the data path equations
  function automatic int equation_output(int slot, int index);
    longint accumulator;
    longint product;
    int sample;
    int lane;
    int corrected;
    int partition;
    partition = index % 4;
    accumulator = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sample = case_sample(slot, index + tap - CENTER);
      lane = ((index + tap - CENTER) % 4 + 4) % 4;
      product = longint'(sample * 16 - read_offset[lane]) * longint'(read_gain[lane]);
      corrected = saturate16((product + 8192) >>> 14);
      accumulator += longint'(read_tap[partition][tap]) * longint'(corrected);
    end
    return saturate16((accumulator + 8192) >>> 14);
  endfunction

  task automatic read_coefficients(int band);
    logic [15:0] value;
    logic [31:0] data;
    int entry;
    for (int lane = 0; lane < 4; lane++) begin
      read_bank_field(band, lane, FIELD_OFFSET, value);
      read_offset[lane] = int'($signed(value));
      read_bank_field(band, lane, FIELD_GAIN, value);
      read_gain[lane] = int'(value);
      apb_read(bank_address(band, lane, FIELD_INDEX), data);
      entry = int'(data[7:0]);
      for (int tap = 0; tap < TAPS; tap++) begin
        apb_read(table_address(entry, tap), data);
        read_tap[lane][tap] = int'($signed(data[15:0]));
      end
      note($sformatf("lane %0d: offset %0d, gain %0d, table entry %0d", lane, read_offset[lane], read_gain[lane],
                     entry));
    end
  endtask

  // Impulses through every tap of every partition
  task automatic run_impulse();
    int first;
    int last;
    int lag;
    int matched;
    int considered;
    int set_start;
    int output_cycle;
    int expected;
    int got;
    int nonzero;
    int nonzero_tap;
    int weights_checked [4][8];
    int weight_errors;
    watchdog_limit = 25000.0;
    load_case(0, "impulse");
    if (param(0, 0) != TAPS) begin
      fail($sformatf("impulse vectors are for TAPS = %0d, the package has %0d", param(0, 0), TAPS));
    end
    set_start = param(0, 6);
    bring_up();
    program_case(0, 1'b0);
    check_mode = CHECK_STREAM;
    reset_counts();
    first = cycle + 1;
    start_stream(0, 0, 1'b0, EXPECT_FILE);
    note("streaming impulse");
    wait_stream_end();
    last = cycle;
    note($sformatf("compared %0d outputs, %0d mismatches", compared_count, mismatch_count));

    // Measure the latency of every partition from its own outputs
    for (int lane = 0; lane < 4; lane++) begin
      lag = latency_by_data(0, first, last, lane, matched, considered);
      note($sformatf("partition %0d: latency %0d cycles, %0d of %0d non-zero outputs match", lane, lag, matched,
                     considered));
      if (lag != LATENCY || matched != considered || considered == 0) begin
        fail($sformatf("partition %0d: latency %0d with %0d of %0d outputs matching, expected %0d with all", lane,
                       lag, matched, considered, LATENCY));
      end
    end

    // Check every output of the programmed set against the equations
    read_coefficients(0);
    weight_errors = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < 8; tap++) begin
        weights_checked[lane][tap] = 0;
      end
    end
    for (int index = 4 * set_start; index < 4 * input_length[0]; index++) begin
      output_cycle = first + index / 4 + LATENCY;
      if (output_cycle >= MAX_CYCLES) begin
        break;
      end
      expected = equation_output(0, index);
      got = int'($signed(out_log[output_cycle][16 * (index % 4) +: 16]));
      if (got != expected) begin
        weight_errors++;
        fail($sformatf("y(%0d) of partition %0d reads %0d, the equations give %0d", index, index % 4, got, expected));
      end
      nonzero = 0;
      nonzero_tap = -1;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (case_sample(0, index + tap - CENTER) != 0) begin
          nonzero++;
          nonzero_tap = tap;
        end
      end
      if (nonzero == 1 && got == expected && expected != 0) begin
        weights_checked[index % 4][nonzero_tap]++;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (weights_checked[lane][tap] == 0) begin
          fail($sformatf("tap %0d of partition %0d was never seen alone on an impulse", tap, lane));
        end
      end
    end
    note($sformatf("impulse weights: %0d outputs off the equations, every tap seen alone %0d times or more",
                   weight_errors, min_weight(weights_checked)));
    hold_test_inputs();
  endtask

  // Test inputs and clock gates
  // Hold each test input in turn and count clk_smp edges on out_clk, which must follow clk_scan while test_mode is
  // high. The clock gate checks, when they are bound to this bench, compare every gated clock with the test inputs.

  task automatic count_smp_rises(real window, output int rises);
    int first;
    first = rise_count;
    #(window);
    rises = rise_count - first;
  endtask

  // Change test_mode only with both resets asserted
  task automatic set_test_mode(bit value);
    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_LENGTH / 2.0);
    test_mode = value;
    #(RESET_LENGTH / 2.0);
    rst_apb_n = 1'b1;
    rst_smp_n = 1'b1;
    note($sformatf("test_mode %0d set under both resets", value));
  endtask

  task automatic hold_test_inputs();
    int rises;
    check_mode = CHECK_OFF;
    monitor_enable = 1'b0;

    // Raise scan_en alone, just after a clk_smp edge
    @(posedge out_clk);
    #0.5;
    scan_en = 1'b1;
    note("scan_en high, test_mode low");
    count_smp_rises(32.0 * period_h, rises);
    if (rises < 16) begin
      fail($sformatf("clk_smp rose %0d times in 32 clk_adc_h periods with scan_en high, expected 16 or more", rises));
    end

    // Add test_mode, which moves clk_smp to clk_scan
    set_test_mode(1'b1);
    count_smp_rises(8.0 * period_scan, rises);
    count_smp_rises(24.0 * period_scan, rises);
    if (rises < 22 || rises > 26) begin
      fail($sformatf("clk_smp rose %0d times in 24 clk_scan periods with test_mode high, expected 22 to 26", rises));
    end

    // Drop scan_en, leaving test_mode to hold the gates open
    @(posedge out_clk);
    #0.5;
    scan_en = 1'b0;
    note("test_mode high, scan_en low");
    count_smp_rises(16.0 * period_scan, rises);
    if (rises < 14 || rises > 18) begin
      fail($sformatf("clk_smp rose %0d times in 16 clk_scan periods with test_mode high, expected 14 to 18", rises));
    end
    check_test_capture();
    check_test_reset();

    // Return to an ADC clock with scan_en high, so the clock gates stay open across the change
    @(posedge out_clk);
    #0.5;
    scan_en = 1'b1;
    set_test_mode(1'b0);
    count_smp_rises(8.0 * period_scan, rises);
    count_smp_rises(32.0 * period_h, rises);
    if (rises < 16) begin
      fail($sformatf("clk_smp rose %0d times in 32 clk_adc_h periods after test_mode fell, expected 16 or more", rises));
    end
    @(posedge out_clk);
    #0.5;
    scan_en = 1'b0;
    note("test inputs low");
    count_smp_rises(32.0 * period_h, rises);
    if (rises < 16) begin
      fail($sformatf("clk_smp rose %0d times in 32 clk_adc_h periods with both test inputs low, expected 16 or more",
                     rises));
    end
  endtask

  // Capture registers in test mode
  // With test_mode high the capture registers take the same rising edge as the retime register behind them, so a
  // word reaches out_data one clk_scan cycle later than in functional operation. The banks are at identity after the
  // resets that set test_mode, so every output is its own input word shifted left by four.
  localparam int TEST_LATENCY = LATENCY + 1;
  localparam int TEST_WORDS = 96;
  localparam int TEST_MARKER_AT = 40;

  task automatic check_test_capture();
    logic [48:0] words [TEST_WORDS];
    logic [64:0] samples [TEST_WORDS + TEST_LATENCY];
    int matched;
    int best_lag;
    int best_matched;

    // Drive the ADC pins from clk_scan, 1 ns after each rising edge
    adc_drive_hold = 1'b1;
    for (int index = 0; index < TEST_WORDS + TEST_LATENCY; index++) begin
      @(posedge clk_scan);
      #1.0;
      samples[index] = {out_marker, out_data};
      if (index < TEST_WORDS) begin
        words[index] = {index == TEST_MARKER_AT, 16'(random_next()), 32'(random_next())};
        adc_data = words[index][47:0];
        adc_marker = words[index][48];
      end
      else begin
        adc_data = '0;
        adc_marker = 1'b0;
      end
    end
    adc_drive_hold = 1'b0;

    // Find the lag that matches best, then require every word at the specified one
    best_lag = -1;
    best_matched = -1;
    for (int lag = 1; lag <= TEST_LATENCY + 4 && lag < TEST_WORDS; lag++) begin
      matched = 0;
      for (int index = 0; index < TEST_WORDS && index + lag < TEST_WORDS + TEST_LATENCY; index++) begin
        if (samples[index + lag] === identity_output(words[index])) begin
          matched++;
        end
      end
      if (matched > best_matched) begin
        best_matched = matched;
        best_lag = lag;
      end
    end
    note($sformatf("test mode capture: best lag %0d clk_scan cycles with %0d of %0d words", best_lag, best_matched,
                   TEST_WORDS));
    matched = 0;
    for (int index = 0; index < TEST_WORDS; index++) begin
      if (samples[index + TEST_LATENCY] === identity_output(words[index])) begin
        matched++;
      end
      else begin
        fail($sformatf("test mode word %0d: output %h marker %b after %0d clk_scan cycles, expected %h marker %b",
                       index, samples[index + TEST_LATENCY][63:0], samples[index + TEST_LATENCY][64], TEST_LATENCY,
                       identity_output(words[index])[63:0], words[index][48]));
      end
    end
    if (matched != TEST_WORDS) begin
      fail($sformatf("test mode capture: %0d of %0d words on out_data after %0d clk_scan cycles", matched, TEST_WORDS,
                     TEST_LATENCY));
    end
  endtask

  // Reset in test mode with the clocks stopped
  // test_mode passes rst_apb_n straight to the registers that it clears, so a tester may pulse it with clk_scan stopped.
  // One bridged read leaves the bridge's request and acknowledge flags high. A second read, set up while the clock is
  // still stopped after the reset, must return the same value once clk_scan runs again: a flag that the reset did not
  // clear would complete it at once with the cleared response.
  localparam int SCAN_APB_TIMEOUT = 64;

  task automatic scan_clock_complete(output logic [31:0] read_data, output logic error, output bit done);
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    apb_penable = 1'b1;
    for (int waited = 0; waited < SCAN_APB_TIMEOUT && !done; waited++) begin
      @(posedge clk_scan);
      #1.0;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
    end
    apb_idle();
  endtask

  task automatic scan_clock_setup(logic [15:0] address);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
  endtask

  task automatic check_test_reset();
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic error;
    bit done;

    // One bridged read on clk_scan
    @(posedge clk_scan);
    #1.0;
    scan_clock_setup(ADDR_TURN_H);
    @(posedge clk_scan);
    #1.0;
    scan_clock_complete(first_data, error, done);
    if (!done || error !== 1'b0 || first_data === 32'h0) begin
      fail($sformatf("TURN_H read in test mode: done %b, PSLVERR %b, data 0x%08h, expected done, 0 and a nonzero count",
                     done, error, first_data));
    end

    // Stop clk_scan low and pulse rst_apb_n
    scan_clock_stop = 1'b1;
    #(1.5 * period_scan);
    rst_apb_n = 1'b0;
    note("asserted rst_apb_n in test mode with clk_scan stopped");
    #(RESET_LENGTH);
    rst_apb_n = 1'b1;
    #(period_scan / 2.0);

    // Set up the second read, then let clk_scan run
    scan_clock_setup(ADDR_TURN_H);
    #(period_scan / 2.0);
    scan_clock_stop = 1'b0;
    #1.0;
    scan_clock_complete(second_data, error, done);
    if (!done || error !== 1'b0 || second_data !== first_data) begin
      fail({$sformatf("TURN_H read as clk_scan restarts after rst_apb_n in test mode: done %b, PSLVERR %b, ", done,
                      error), $sformatf("data 0x%08h, expected done, 0 and 0x%08h", second_data, first_data)});
    end
    else begin
      note($sformatf("test mode reset with clk_scan stopped: TURN_H 0x%08h before and after", first_data));
    end
  endtask

  function automatic int min_weight(int counts [4][8]);
    int result;
    result = 1 << 30;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (counts[lane][tap] < result) begin
          result = counts[lane][tap];
        end
      end
    end
    return result;
  endfunction

  // Calibration

  logic [15:0] bank_history [64][12];

  // Poll MEAS_STATUS until the measurement count reaches a target
  real poll_interval = 1000.0;

  task automatic wait_measurement(int target, real timeout, output logic [31:0] status);
    real start;
    start = $realtime;
    status = '0;
    apb_read(ADDR_MEAS_STATUS, status);
    while (int'(status[15:0]) < target && $realtime - start < timeout) begin
      #(poll_interval);
      apb_read(ADDR_MEAS_STATUS, status);
    end
    if (int'(status[15:0]) < target) begin
      fail($sformatf("measurement %0d did not complete within %0.0f ns (MEAS_STATUS 0x%08h)", target, timeout,
                     status));
      finish_run();
    end
  endtask

  // Read the bins of a measurement to help locate a bank mismatch
  task automatic report_bins(int slot, int measurement);
    logic [31:0] real_part;
    logic [31:0] imaginary_part;
    int harmonics;
    harmonics = param(slot, 9);
    for (int harmonic = 0; harmonic < harmonics; harmonic++) begin
      for (int lane = 0; lane < 4; lane++) begin
        apb_read(bin_address(harmonic, lane, 0), real_part);
        apb_read(bin_address(harmonic, lane, 1), imaginary_part);
        note($sformatf("measurement %0d bin slot %0d lane %0d reads re %0d im %0d", measurement + 1, harmonic, lane,
                       $signed(real_part), $signed(imaginary_part)));
      end
    end
  endtask

  // Run one calibration case and compare every bank update
  task automatic calibration_case(int slot, string name);
    logic [31:0] status;
    logic [15:0] words [12];
    int measurements;
    int band;
    real period;
    real timeout;
    real run_start;
    bit mismatch;
    load_case(slot, name);
    if (param(slot, 0) != TAPS || param(slot, 1) != 2) begin
      fail($sformatf("case %s is not a calibration case for TAPS = %0d", name, TAPS));
      finish_run();
    end
    measurements = param(slot, 7);
    band = param(slot, 2);
    period = band == 0 ? period_h : period_l;
    timeout = 8.0 * param(slot, 15) * period;
    watchdog_limit = $realtime + timeout + 20000.0;
    if (bank_sets[slot] < measurements || measurements > 64) begin
      fail($sformatf("case %s: %0d bank records for %0d measurements", name, bank_sets[slot], measurements));
      finish_run();
    end
    bring_up();
    if (band == 1) begin
      apb_write(ADDR_TURN_L, param(slot, 3));
      switch_band(1, 32'h1);
    end
    check_mode = CHECK_OFF;
    program_case(slot, 1'b1);
    start_stream(slot, 0, 1'b1, EXPECT_NONE);
    wait_cycles(8);
    run_start = $realtime;
    apb_write(ADDR_CTRL, case_ctrl(slot));
    note($sformatf("calibration of %s running, %0d measurements", name, measurements));
    for (int measurement = 0; measurement < measurements; measurement++) begin
      if (measurement == burst_measurement) begin
        apply_burst(slot, measurement);
      end
      wait_measurement(measurement + 1, timeout, status);
      if (int'(status[15:0]) != measurement + 1) begin
        fail($sformatf("measurement count jumped to %0d before bank %0d was read", status[15:0], measurement + 1));
      end
      if (status[31:24] != 8'd0 || status[17] != 1'b0) begin
        fail($sformatf("MEAS_STATUS 0x%08h shows an aborted measurement or a marker error", status));
      end
      read_banks(band, words);
      mismatch = 1'b0;
      for (int word = 0; word < 12; word++) begin
        bank_history[measurement][word] = words[word];
        if (words[word] !== bank_word(slot, measurement * 12 + word)) begin
          mismatch = 1'b1;
          fail($sformatf("%s measurement %0d: lane %0d %s reads 0x%04h, expected 0x%04h", name, measurement + 1,
                         word / 3, word % 3 == 0 ? "offset" : word % 3 == 1 ? "gain" : "skew", words[word],
                         bank_word(slot, measurement * 12 + word)));
        end
      end
      note($sformatf("measurement %0d: bank %s", measurement + 1, mismatch ? "differs" : "matches"));
      if (mismatch && report_count < REPORT_LIMIT) begin
        report_bins(slot, measurement);
      end
    end
    note($sformatf("%s: %0d measurements in %0.0f ns, %0.0f clk_smp cycles each", name, measurements,
                   $realtime - run_start, ($realtime - run_start) / period / measurements));
    if ($realtime - run_start > param(slot, 15) * period) begin
      note($sformatf("%s took more clk_smp cycles than the case's bound of %0d", name, param(slot, 15)));
    end
    if (stop_after_sweeps) begin
      stop_after_bins(slot, measurements);
    end
    apb_write(ADDR_CTRL, 32'(band));
    source_kind = SOURCE_ZERO;
  endtask

  // Calibration options of a case: a measurement with software applies, and a stop after the sweeps
  int burst_measurement = -1;
  bit stop_after_sweeps = 1'b0;

  // Poll one bin word until it holds the value of a measurement
  task automatic wait_bin(int slot, int measurement, int harmonic, int lane, real timeout);
    logic [64:0] expected;
    logic [31:0] data;
    real start;
    expected = bin_word(slot, (measurement * param(slot, 9) + harmonic) * 4 + lane);
    start = $realtime;
    apb_read(bin_address(harmonic, lane, 0), data);
    while (data !== expected[31:0] && $realtime - start < timeout) begin
      apb_read(bin_address(harmonic, lane, 0), data);
    end
    if (data !== expected[31:0]) begin
      fail($sformatf("measurement %0d: bin slot %0d lane %0d re reads 0x%08h after %0.0f ns, expected 0x%08h",
                     measurement + 1, harmonic, lane, data, timeout, expected[31:0]));
      finish_run();
    end
  endtask

  // Compare every bin word of a measurement
  task automatic expect_bins(int slot, int measurement, string label);
    logic [64:0] expected;
    logic [31:0] real_part;
    logic [31:0] imaginary_part;
    int line;
    for (int harmonic = 0; harmonic < param(slot, 9); harmonic++) begin
      for (int lane = 0; lane < 4; lane++) begin
        line = (measurement * param(slot, 9) + harmonic) * 4 + lane;
        expected = bin_word(slot, line);
        if (expected[64]) begin
          fail($sformatf("%s: bins.hex has no line %0d", label, line));
          return;
        end
        apb_read(bin_address(harmonic, lane, 0), real_part);
        apb_read(bin_address(harmonic, lane, 1), imaginary_part);
        if ({imaginary_part, real_part} !== expected[63:0]) begin
          fail($sformatf("%s: bin slot %0d lane %0d reads re 0x%08h im 0x%08h, expected re 0x%08h im 0x%08h", label,
                         harmonic, lane, real_part, imaginary_part, expected[31:0], expected[63:32]));
        end
      end
    end
    note($sformatf("%s: %0d bin words compared", label, 8 * param(slot, 9)));
  endtask

  // Issue software applies and bank reads while a measurement sweeps, updates and loads, and into the next one
  // Apply only reloads the bank the partitions already use, so the stream stays as the model has it. The burst
  // ends soon after the next measurement clears its bins, since an apply at every marker would hold off its
  // accumulation.
  task automatic apply_burst(int slot, int measurement);
    logic [31:0] status;
    logic [15:0] value;
    real finish_time;
    int applies;
    wait_bin(slot, measurement, 0, 3, 400000.0);
    note($sformatf("measurement %0d: first harmonic swept, issuing software applies", measurement + 1));
    applies = 0;
    finish_time = 1.0e12;
    while ($realtime < finish_time && applies < 400) begin
      apb_write(ADDR_COMMAND, 32'h1);
      applies++;
      read_bank_field(param(slot, 2), applies % 4, applies % 3, value);
      apb_read(ADDR_MEAS_STATUS, status);
      if (int'(status[15:0]) > measurement && finish_time > 1.0e11) begin
        finish_time = $realtime + 5000.0;
      end
    end
    wait_loader_idle();
    note($sformatf("measurement %0d: %0d software applies issued, MEAS_STATUS 0x%08h", measurement + 1, applies,
                   status));
    if (int'(status[15:0]) <= measurement) begin
      fail($sformatf("measurement %0d did not complete during %0d software applies", measurement + 1, applies));
    end
  endtask

  // Wait until neither the measurement sequence nor the loader is busy
  task automatic wait_estimator_idle(output logic [31:0] status);
    real start;
    start = $realtime;
    apb_read(ADDR_MEAS_STATUS, status);
    while ((status[16] || status[18]) && $realtime - start < 20000.0) begin
      apb_read(ADDR_MEAS_STATUS, status);
    end
    if (status[16] || status[18]) begin
      fail($sformatf("MEAS_STATUS 0x%08h still busy 20 us after calibration was disabled", status));
    end
  endtask

  // Let the next measurement sweep, stop calibration before its update, and compare its bins
  task automatic stop_after_bins(int slot, int measurement);
    logic [31:0] status;
    logic [15:0] words [12];
    int band;
    band = param(slot, 2);
    if (bank_sets[slot] <= measurement) begin
      fail($sformatf("case %s has no record for measurement %0d", case_name[slot], measurement + 1));
      return;
    end
    wait_bin(slot, measurement, param(slot, 9) - 1, 3, 400000.0);
    apb_write(ADDR_CTRL, 32'(band) | 32'(param(slot, 10)) << 2);
    wait_estimator_idle(status);
    note($sformatf("measurement %0d stopped after its sweeps, MEAS_STATUS 0x%08h", measurement + 1, status));
    expect_bins(slot, measurement, $sformatf("%s measurement %0d", case_name[slot], measurement + 1));

    // Either the stop aborted the measurement or it had reached its update
    read_banks(band, words);
    if (int'(status[15:0]) == measurement && int'(status[31:24]) == 1) begin
      for (int word = 0; word < 12; word++) begin
        if (words[word] !== bank_word(slot, (measurement - 1) * 12 + word)) begin
          fail($sformatf("bank word %0d reads 0x%04h after the aborted measurement, expected 0x%04h", word,
                         words[word], bank_word(slot, (measurement - 1) * 12 + word)));
        end
      end
    end
    else if (int'(status[15:0]) == measurement + 1 && int'(status[31:24]) == 0) begin
      for (int word = 0; word < 12; word++) begin
        if (words[word] !== bank_word(slot, measurement * 12 + word)) begin
          fail($sformatf("bank word %0d reads 0x%04h after the completed measurement, expected 0x%04h", word,
                         words[word], bank_word(slot, measurement * 12 + word)));
        end
      end
    end
    else begin
      fail($sformatf("MEAS_STATUS 0x%08h after the stop, expected %0d measurements with one abort or %0d without",
                     status, measurement, measurement + 1));
    end
  endtask

  // Gain spread of the corrected lanes for injected ADC gains
  function automatic real gain_spread(int measurement, real adc_gain [4]);
    real effective [4];
    real low;
    real high;
    real sum;
    sum = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      effective[lane] = adc_gain[lane] * real'(bank_history[measurement][lane * 3 + 1]) / 16384.0;
      sum += effective[lane];
    end
    low = effective[0];
    high = effective[0];
    for (int lane = 1; lane < 4; lane++) begin
      low = effective[lane] < low ? effective[lane] : low;
      high = effective[lane] > high ? effective[lane] : high;
    end
    return (high - low) / (sum / 4.0);
  endfunction

  // Gains and skews stay at reset in every measurement
  task automatic check_gains_unchanged(int measurements, int lane_first, int lane_last, string label);
    for (int measurement = 0; measurement < measurements; measurement++) begin
      for (int lane = lane_first; lane <= lane_last; lane++) begin
        if (bank_history[measurement][lane * 3 + 1] != GAIN_RESET || bank_history[measurement][lane * 3 + 2] != 16'h0) begin
          fail($sformatf("%s: measurement %0d moved lane %0d to gain 0x%04h, skew 0x%04h", label, measurement + 1,
                         lane, bank_history[measurement][lane * 3 + 1], bank_history[measurement][lane * 3 + 2]));
        end
      end
    end
  endtask

  // Final offsets within half a code of the injected ADC offsets
  task automatic check_offsets(int measurement, real adc_offset [4], string label);
    real error;
    real worst;
    worst = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      error = real'($signed(bank_history[measurement][lane * 3])) / 16.0 - adc_offset[lane];
      error = error < 0.0 ? -error : error;
      worst = error > worst ? error : worst;
      if (error >= 0.5) begin
        fail($sformatf("%s: lane %0d offset %0.3f code, injected %0.3f", label, lane,
                       real'($signed(bank_history[measurement][lane * 3])) / 16.0, adc_offset[lane]));
      end
    end
    note($sformatf("%s: offsets within %0.3f code of the injected values", label, worst));
  endtask

  // Residual gain error from a 1% injected error
  task automatic run_converge_gain();
    real adc_gain [4];
    real spread;
    int measurements;
    int below;
    adc_gain = '{1.0, 1.01, 1.0, 1.0};
    calibration_case(0, "converge_gain");
    measurements = param(0, 7);

    // Find the first measurement from which the spread stays below 0.05 %
    below = measurements + 1;
    for (int measurement = measurements - 1; measurement >= 0; measurement--) begin
      if (gain_spread(measurement, adc_gain) >= 0.0005) begin
        break;
      end
      below = measurement + 1;
    end
    note($sformatf("gain spread below 0.05 %% from measurement %0d on", below));
    if (below > 40) begin
      fail("the gain spread does not stay below 0.05 % within 40 measurements");
    end
    spread = gain_spread(measurements - 1, adc_gain);
    note($sformatf("gain spread %0.4f %% at start, %0.4f %% after %0d measurements", 100.0 * gain_spread_reset(adc_gain),
                   100.0 * spread, measurements));
    if (measurements > 40 || spread >= 0.0005) begin
      fail($sformatf("gain spread %0.4f %% after %0d measurements, the limit is 0.05 %% within 40", 100.0 * spread,
                     measurements));
    end
    run_converge_skew();
    check_bank_wait(1);
  endtask

  // Skew spread of the corrected lanes for injected ADC skews, in samples
  function automatic real skew_spread(int measurement, real adc_skew [4]);
    real residual [4];
    real low;
    real high;
    for (int lane = 0; lane < 4; lane++) begin
      residual[lane] = adc_skew[lane] + real'($signed(bank_history[measurement][lane * 3 + 2])) / 65536.0;
    end
    low = residual[0];
    high = residual[0];
    for (int lane = 1; lane < 4; lane++) begin
      low = residual[lane] < low ? residual[lane] : low;
      high = residual[lane] > high ? residual[lane] : high;
    end
    return high - low;
  endfunction

  // Skew mismatch over three qualified harmonics, so each lane's average divides by three
  task automatic run_converge_skew();
    real adc_skew [4];
    real spread;
    int measurements;
    adc_skew = '{0.0, 0.02, -0.015, 0.01};
    calibration_case(1, "converge_skew");
    measurements = param(1, 7);
    spread = skew_spread(measurements - 1, adc_skew);
    note($sformatf("skew spread %0.4f sample at start, %0.4f sample after %0d measurements (model %0.4f)",
                   real'(param(1, 16)) / 1.0e4, spread, measurements, real'(param(1, 17)) / 1.0e4));
    if (spread >= real'(param(1, 16)) / 4.0e4) begin
      fail($sformatf("skew spread %0.4f sample after %0d measurements, not below a quarter of the %0.4f at start",
                     spread, measurements, real'(param(1, 16)) / 1.0e4));
    end
  endtask

  // Bank access wait through a bank update
  // The wait is taken as a bank read's APB transfer time less the shortest of the same read with the estimator idle.
  // Each side of the bridge samples the other's toggle at its next own edge, so that difference can exceed the wait
  // by up to one clk_smp and one clk_apb period, which the bound allows.
  localparam logic [31:0] WAIT_STEP = 32'h0000_0FFF;
  localparam int WAIT_IDLE_READS = 4;

  task automatic check_bank_wait(int slot);
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] address;
    int shifts;
    int count_before;
    int abort_before;
    int reads;
    real period;
    real allowance;
    real start;
    real middle;
    real timeout;
    real deadline;
    real idle_read;
    real idle_pair;
    real longest;
    real wait_cycles_seen;
    real bound;
    real floor_cycles;
    note("checking the bank access wait through an update with fill_balanced set and STEP 0xFFF");
    period = param(slot, 2) == 0 ? period_h : period_l;
    allowance = period + period_apb;
    shifts = int'(WAIT_STEP[3:0]) + int'(WAIT_STEP[7:4]) + int'(WAIT_STEP[11:8]);
    bound = real'(63 + 3 * shifts + 3 * 90);
    floor_cycles = real'(63 + 3 * shifts);
    address = bank_address(param(slot, 2), 3, FIELD_GAIN);
    timeout = param(slot, 15) * period;
    deadline = $realtime + timeout;
    watchdog_limit = deadline + 20000.0;
    wait_estimator_idle(status);
    count_before = int'(status[15:0]);
    abort_before = int'(status[31:24]);

    // Time the read and the read with its status poll while the estimator is idle
    idle_read = 1.0e12;
    idle_pair = 1.0e12;
    for (int read = 0; read < WAIT_IDLE_READS; read++) begin
      start = $realtime;
      apb_read(address, data);
      middle = $realtime;
      apb_read(ADDR_MEAS_STATUS, status);
      idle_read = middle - start < idle_read ? middle - start : idle_read;
      idle_pair = $realtime - start < idle_pair ? $realtime - start : idle_pair;
    end
    note($sformatf("idle bank read %0.1f ns, with its status poll %0.1f ns", idle_read, idle_pair));

    // Run one measurement on the case's stream and read back to back until it completes
    apb_write(ADDR_STEP, WAIT_STEP);
    start_stream(slot, 0, 1'b1, EXPECT_NONE);
    wait_cycles(8);
    apb_write(ADDR_CTRL, case_ctrl(slot));
    reads = 0;
    longest = 0.0;
    do begin
      start = $realtime;
      apb_read(address, data);
      longest = $realtime - start > longest ? $realtime - start : longest;
      apb_read(ADDR_MEAS_STATUS, status);
      reads++;
    end while (int'(status[15:0]) == count_before && $realtime < deadline);
    apb_write(ADDR_CTRL, 32'(param(slot, 2)));
    source_kind = SOURCE_ZERO;
    if (int'(status[15:0]) == count_before) begin
      fail($sformatf("no measurement completed within %0.0f ns of bank reads (MEAS_STATUS 0x%08h)", timeout,
                     status));
      finish_run();
    end
    if (int'(status[31:24]) != abort_before) begin
      fail($sformatf("MEAS_STATUS 0x%08h shows an aborted measurement during the bank reads", status));
    end

    // Compare the longest wait with the specification's bound
    wait_cycles_seen = (longest - idle_read) / period;
    note($sformatf("%0d bank reads through the update, longest %0.1f ns, a wait of %0.1f clk_smp cycles", reads,
                   longest, wait_cycles_seen));
    if (longest - idle_read > bound * period + allowance) begin
      fail($sformatf("bank read waited %0.1f clk_smp cycles, the bound is %0.0f with %0.1f for the bridge",
                     wait_cycles_seen, bound, allowance / period));
    end
    if (longest - idle_read < floor_cycles * period - idle_pair - 2.0 * allowance) begin
      fail($sformatf("the longest bank read waited only %0.1f clk_smp cycles, so no read met the %0.0f-cycle update",
                     wait_cycles_seen, floor_cycles));
    end
    wait_estimator_idle(status);
  endtask

  function automatic real gain_spread_reset(real adc_gain [4]);
    real low;
    real high;
    real sum;
    sum = 0.0;
    low = adc_gain[0];
    high = adc_gain[0];
    for (int lane = 0; lane < 4; lane++) begin
      sum += adc_gain[lane];
      low = adc_gain[lane] < low ? adc_gain[lane] : low;
      high = adc_gain[lane] > high ? adc_gain[lane] : high;
    end
    return (high - low) / (sum / 4.0);
  endfunction

  // Four bunches that all fall in lane 0
  task automatic run_converge_bunches();
    real adc_offset [4];
    adc_offset = '{4.3, -6.8, 2.6, -9.4};
    calibration_case(0, "converge_bunches");
    check_gains_unchanged(param(0, 7), 0, 3, "four bunches");
    check_offsets(param(0, 7) - 1, adc_offset, "four bunches");
  endtask

  // 870-bucket train
  task automatic run_converge_train();
    real adc_offset [4];
    adc_offset = '{-3.7, 5.2, -1.9, 7.6};
    calibration_case(0, "converge_train");
    check_gains_unchanged(param(0, 7), 0, 3, "870-bucket train");
    check_offsets(param(0, 7) - 1, adc_offset, "870-bucket train");

    // Every sine table index and rotation quadrant, every bank limit, software applies in mid-measurement
    burst_measurement = 1;
    stop_after_sweeps = 1'b1;
    calibration_case(1, "sweep_limits");
    burst_measurement = -1;
    stop_after_sweeps = 1'b0;
  endtask

  // Unequal lane charges with fill_balanced = 0, then an empty lane
  task automatic run_unbalanced();
    int worst;
    int distance;
    calibration_case(0, "unbalanced_charge");
    check_gains_unchanged(param(0, 7), 0, 3, "unequal charges");
    for (int measurement = 0; measurement < param(0, 7); measurement++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_history[measurement][lane * 3] != 16'h0) begin
          fail($sformatf("unequal charges: measurement %0d moved the lane %0d offset to 0x%04h", measurement + 1, lane,
                         bank_history[measurement][lane * 3]));
        end
      end
    end
    calibration_case(1, "unbalanced_lane");
    check_gains_unchanged(param(1, 7), 3, 3, "empty lane");
    worst = 0;
    for (int measurement = 0; measurement < param(1, 7); measurement++) begin
      for (int lane = 0; lane < 4; lane++) begin
        distance = int'(bank_history[measurement][lane * 3 + 1]) - int'(GAIN_RESET);
        distance = distance < 0 ? -distance : distance;
        worst = distance > worst ? distance : worst;
      end
    end
    note($sformatf("empty lane: gains at most %0d LSB from unity", worst));
    if (worst > 32) begin
      fail($sformatf("empty lane: a gain moved by %0d LSB, more than 32 (0.2 %%)", worst));
    end
  endtask

  // Band switch in mid-accumulation
  task automatic run_band_abort();
    logic [31:0] status;
    logic [15:0] words [12];
    logic [15:0] identity [12];
    logic [15:0] first_bank [12];
    logic [47:0] line;
    real switch_time;
    real update_time;
    real full_measurement;
    int turn;
    int reads;
    bit changed;
    load_case(0, "converge_gain");
    turn = param(0, 3);
    watchdog_limit = 800000.0;
    identity_words(identity);
    for (int word = 0; word < 12; word++) begin
      first_bank[word] = bank_word(0, word);
    end
    bring_up();
    check_mode = CHECK_OFF;
    start_stream(0, 0, 1'b1, EXPECT_NONE);
    wait_cycles(8);

    // Program both bands alike, with 16 turns per measurement
    program_case(0, 1'b1);
    apb_write(ADDR_TURN_L, 32'(turn));
    for (int index = 0; index < apb_length[0]; index++) begin
      line = apb_line(0, index);
      if (line[47:32] >= 16'h1000 && line[47:32] < 16'h1100) begin
        apb_write(line[47:32] + 16'h0100, line[31:0]);
      end
    end
    apb_write(ADDR_MEASURE, (case_ctrl_measure(0) & 32'hFFFF_FFE0) | 32'd4);
    apb_write(ADDR_CTRL, case_ctrl(0));
    note("calibration running in band H with 16 turns per measurement");

    // First H measurement, which the turn count does not change for a periodic input
    wait_measurement(1, 400000.0, status);
    expect_banks(0, first_bank, "H bank after the first measurement");
    expect_banks(1, identity, "L bank before the switch");

    // Switch in the middle of the second measurement's accumulation
    wait_cycles(700);
    follow_clock = 1'b1;
    apb_read(ADDR_MEAS_STATUS, status);
    note($sformatf("MEAS_STATUS 0x%08h, writing CTRL.band = L", status));
    switch_time = $realtime;
    apb_write(ADDR_CTRL, case_ctrl(0) | 32'h1);
    while (drive_band != 1 && $realtime - switch_time < 5000.0) begin
      #10.0;
    end
    if (drive_band != 1) begin
      fail("clk_smp did not move to clk_adc_l within 5 us of the CTRL write");
      finish_run();
    end
    source_repeat = 1'b1;
    full_measurement = turn * 16 * period_l;

    // The L bank keeps its reset values until a full L measurement ends
    reads = 0;
    changed = 1'b0;
    status = '0;
    while (!changed && $realtime - switch_time < 500000.0) begin
      apb_read(ADDR_MEAS_STATUS, status);
      read_banks(1, words);
      reads++;
      for (int word = 0; word < 12; word++) begin
        if (words[word] !== identity[word]) begin
          changed = 1'b1;
        end
      end
    end
    update_time = $realtime;

    // The count follows the bank update once the new set is loaded
    while (changed && int'(status[15:0]) < 2 && $realtime - update_time < 50000.0) begin
      apb_read(ADDR_MEAS_STATUS, status);
    end
    note($sformatf("MEAS_STATUS 0x%08h %0.0f ns after the L bank changed", status, $realtime - update_time));
    note($sformatf("L bank changed %0.0f ns after the switch (MEAS_STATUS 0x%08h, %0d reads)",
                   update_time - switch_time, status, reads));
    if (!changed) begin
      fail("the L bank never changed after the switch");
    end
    if (int'(status[15:0]) != 2) begin
      fail($sformatf("L bank changed with the measurement count at %0d, expected 2", status[15:0]));
    end
    if (update_time - switch_time < full_measurement) begin
      fail($sformatf("L bank changed %0.0f ns after the switch, sooner than one full L accumulation (%0.0f ns)",
                     update_time - switch_time, full_measurement));
    end
    expect_banks(1, first_bank, "L bank after its first measurement");
    expect_banks(0, first_bank, "H bank after the aborted measurement");
    apb_write(ADDR_CTRL, 32'h1);
    follow_clock = 1'b0;

    // Band switch during a bank update
    band_switch_update();
  endtask

  function automatic logic [31:0] case_ctrl_measure(int slot);
    logic [47:0] line;
    for (int index = 0; index < apb_length[slot]; index++) begin
      line = apb_line(slot, index);
      if (line[47:32] == ADDR_MEASURE) begin
        return line[31:0];
      end
    end
    return MEASURE_RESET;
  endfunction

  // Resets

  // Assert the chosen resets for the minimum length or longer, then release them together or rst_apb_n later
  task automatic pulse_reset(bit smp, bit apb, real length = RESET_LENGTH, real apb_lag = 0.0);
    real asserted_at;
    if (smp) begin
      output_watch = 1'b0;
      expect_mode = EXPECT_IDENTITY;
    end

    // Both resets also reset the clock muxes, so the phase checks pause until the release
    if (smp && apb) begin
      monitor_enable = 1'b0;
    end
    if (apb) begin
      apb_abort = 1'b1;
      apb_idle();
      rst_apb_n = 1'b0;
    end
    if (smp) begin
      rst_smp_n = 1'b0;
    end
    asserted_at = $realtime;
    note(smp && apb ? "asserted rst_smp_n and rst_apb_n" : smp ? "asserted rst_smp_n" : "asserted rst_apb_n");

    // Expect a zero output from the first clk_smp edge after rst_smp_n alone, and at once after both pins
    if (smp && !apb) begin
      @(posedge out_clk);
    end
    if (smp) begin
      check_mode = CHECK_ZERO;
    end
    #0.1;
    zero_watch = smp;
    #(asserted_at + length - $realtime);
    zero_watch = 1'b0;
    rst_smp_n = 1'b1;
    if (apb_lag > 0.0) begin
      #(apb_lag);
    end
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
    release_cycle = cycle;
    note(apb_lag > 0.0 ? $sformatf("released, rst_apb_n %0.0f ns after rst_smp_n", apb_lag) : "released");
    if (smp && apb) begin
      monitor_start();
    end
    if (smp) begin
      output_watch = 1'b1;
      check_mode = CHECK_STREAM;
      awaiting_fresh = 1'b1;
      fresh_deadline = cycle + 24;
    end
  endtask

  // Access a register in the first clk_apb cycle after a reset ends
  task automatic first_cycle_access(logic write, logic [15:0] address, logic [31:0] data,
                                    output logic [31:0] read_data, output logic error);
    bit done;
    @(posedge clk_apb);
    #1.0;
    apb_access(write, address, data, 4'hF, 1'b1, read_data, error, done);
    if (!done) begin
      fail($sformatf("access to 0x%04h in the first cycle after the reset did not complete", address));
    end
  endtask

  // A bridged access that may meet a reset of the sample side: error with no effect, or a correct result
  task automatic check_bridged_outcome(string label, logic error, logic [31:0] read_data, logic [31:0] good_data,
                                       bit is_read);
    if (error === 1'b1 && read_data !== 32'h0) begin
      fail($sformatf("%s: PSLVERR with PRDATA 0x%08h, expected 0", label, read_data));
    end
    if (error === 1'b0 && is_read && read_data !== good_data) begin
      fail($sformatf("%s: read 0x%08h without error, expected 0x%08h", label, read_data, good_data));
    end
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("%s: PSLVERR is %b", label, error));
    end
  endtask

  task automatic wait_smp_ready();
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'h1;
    while (status[0] && $realtime - start < 2000.0) begin
      apb_read(ADDR_STATUS, status);
    end
    if (status[0]) begin
      fail("STATUS.smp_reset still set 2 us after the release");
    end
  endtask

  // Non-reset values used by the reset runs
  localparam logic [31:0] MEASURE_VALUE = 32'h0055_1203;
  localparam logic [31:0] STEP_VALUE = 32'h0000_0345;
  localparam logic [31:0] EMPTY_VALUE = 32'h0010_0020;
  localparam logic [31:0] SCRATCH_VALUE = 32'hC0FF_EE42;
  localparam logic [31:0] TURN_H_VALUE = 32'd300;

  logic [15:0] table_value [4][8];
  int table_first_entry;

  task automatic write_table_entries(int first_entry);
    table_first_entry = first_entry;
    for (int entry = 0; entry < 4; entry++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        table_value[entry][tap] = 16'(random_next());
        apb_write(table_address(first_entry + entry, tap), {16'h0, table_value[entry][tap]});
      end
    end
  endtask

  task automatic check_table_entries(int first_entry, string label);
    for (int entry = 0; entry < 4; entry++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        apb_expect(table_address(first_entry + entry, tap), {16'h0, table_value[entry][tap]}, TABLE_MASK,
                   $sformatf("%s table entry %0d tap %0d", label, first_entry + entry, tap));
      end
    end
  endtask

  // Write random bank values to one band and return them
  task automatic write_random_bank(int band, output logic [15:0] words [12]);
    for (int lane = 0; lane < 4; lane++) begin
      for (int field = 0; field < 3; field++) begin
        words[lane * 3 + field] = 16'(random_next());
        apb_write(bank_address(band, lane, field), {16'h0, words[lane * 3 + field]});
      end
    end
  endtask

  // rst_apb_n alone in a func_l stream
  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    logic [15:0] bank_l [12];
    logic [15:0] bank_h [12];
    real msps;
    int turn_l;
    watchdog_limit = 60000.0;
    load_case(0, "workload_l");
    turn_l = param(0, 3);
    smp_release_late = 1'b1;
    bring_up();
    apb_write(ADDR_TURN_H, TURN_H_VALUE);
    program_case(0, 1'b0);

    // Registers away from their reset values
    apb_write(ADDR_CTRL, 32'h5);
    apb_write(ADDR_MEASURE, MEASURE_VALUE);
    apb_write(ADDR_STEP, STEP_VALUE);
    apb_write(ADDR_EMPTY, EMPTY_VALUE);
    apb_write(ADDR_SCRATCH, SCRATCH_VALUE);
    apb_write(harmonic_address(0, 3), 32'h0000_0123);
    apb_write(harmonic_address(1, 7), 32'h0000_0ABC);
    write_table_entries(20);
    write_random_bank(0, bank_h);
    read_banks(1, bank_l);

    // Check that the flag set at power-up is still set, for rst_apb_n to clear
    expect_reset_flags(1'b0, 1'b1, "STATUS before rst_apb_n, smp_reset_seen still set from power-up");

    // Stream the whole case, compared from end to end
    check_mode = CHECK_STREAM;
    reset_counts();
    start_stream(0, 0, 1'b0, EXPECT_FILE);
    note("streaming workload_l");
    wait_cycles(150);
    @(posedge clk_apb);
    #(3.0 + random_range(0, 14));
    pulse_reset(1'b0, 1'b1);
    first_cycle_access(1'b0, ADDR_SCRATCH, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'h0) begin
      fail($sformatf("SCRATCH read in the first cycle after rst_apb_n: 0x%08h, PSLVERR %b, expected 0 and 0", data,
                     error));
    end

    // Registers other than band and turns are back at reset
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_STATUS, 32'h2, 32'h0000_000F, "STATUS");
    expect_reset_flags(1'b0, 1'b0, "STATUS after rst_apb_n, smp_reset_seen cleared");
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    apb_expect(ADDR_TURN_H, TURN_H_VALUE, 32'hFFFF_FFFF, "TURN_H");
    apb_expect(ADDR_TURN_L, 32'(turn_l), 32'hFFFF_FFFF, "TURN_L");
    apb_expect(ADDR_MEASURE, MEASURE_RESET, 32'hFFFF_FFFF, "MEASURE");
    apb_expect(ADDR_STEP, STEP_RESET, 32'hFFFF_FFFF, "STEP");
    apb_expect(ADDR_EMPTY, 32'h0, 32'hFFFF_FFFF, "EMPTY");
    apb_expect(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'h0007_0000, "MEAS_STATUS flags");
    apb_expect(harmonic_address(0, 3), 32'h0000_0123, 32'hFFFF_FFFF, "HARMONIC H 3 kept");
    apb_expect(harmonic_address(1, 7), 32'h0000_0ABC, 32'hFFFF_FFFF, "HARMONIC L 7 kept");
    if (stat_band !== 1'b1 || stat_smp_reset !== 1'b0) begin
      fail($sformatf("stat_band %b, stat_smp_reset %b after rst_apb_n, expected 1 and 0", stat_band, stat_smp_reset));
    end

    // Banks and table are kept
    expect_banks(0, bank_h, "bank H after rst_apb_n");
    expect_banks(1, bank_l, "bank L after rst_apb_n");
    check_table_entries(20, "after rst_apb_n");

    // rst_smp_n stayed high, so nothing sets smp_reset_seen again
    expect_reset_flags(1'b0, 1'b0, "STATUS after the register checks that follow rst_apb_n");

    // Reset again after exactly one bridged access, so that the handshake toggles stand high when it asserts
    pulse_reset(1'b0, 1'b1);
    apb_expect(ADDR_TURN_H, TURN_H_VALUE, 32'hFFFF_FFFF, "TURN_H after a second rst_apb_n");
    pulse_reset(1'b0, 1'b1);
    first_cycle_access(1'b0, ADDR_TURN_L, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'(turn_l)) begin
      fail($sformatf("TURN_L read in the first cycle after a reset with the toggles high: 0x%08h, PSLVERR %b", data,
                     error));
    end
    apb_expect(ADDR_TURN_H, TURN_H_VALUE, 32'hFFFF_FFFF, "TURN_H after a reset with the toggles high");

    // rst_apb_n in every cycle of a bridged write
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] inflight_data;
      logic inflight_error;
      bit inflight_done;
      apb_write(ADDR_EMPTY, EMPTY_VALUE);
      fork
        apb_access(1'b1, ADDR_EMPTY, 32'h0000_0001, 4'hF, 1'b0, inflight_data, inflight_error, inflight_done);
        begin
          @(posedge clk_apb);
          #(period_apb * offset + 2.0 + random_range(0, 15));
          pulse_reset(1'b0, 1'b1);
        end
      join
      first_cycle_access(1'b0, ADDR_EMPTY, 32'h0, data, error);
      if (error !== 1'b0 || data !== 32'h0) begin
        fail($sformatf("EMPTY read in the first cycle after rst_apb_n at offset %0d: 0x%08h, PSLVERR %b", offset, data,
                       error));
      end
      apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, $sformatf("CTRL after rst_apb_n at offset %0d", offset));
    end
    wait_stream_end();
    msps = measured_msps();
    note($sformatf("compared %0d outputs, %0d mismatches, %0.2f MS/s, clk_smp edges from H %0d", compared_count,
                   mismatch_count, msps, smp_edges[0]));
    if (compared_count != input_length[0]) begin
      fail($sformatf("compared %0d outputs, expected %0d", compared_count, input_length[0]));
    end
    check_rate(msps, period_l, "band L across rst_apb_n");
  endtask

  // rst_smp_n alone in a func_l stream
  task automatic run_smp_reset();
    logic [31:0] data;
    logic error;
    logic [31:0] inflight_data;
    logic inflight_error;
    bit inflight_done;
    logic [15:0] identity [12];
    logic [15:0] bank_h [12];
    logic [31:0] harmonic_before;
    int turn_l;
    watchdog_limit = 90000.0;
    load_case(0, "workload_l");
    turn_l = param(0, 3);
    identity_words(identity);
    smp_release_late = 1'b1;
    bring_up();
    apb_write(ADDR_TURN_H, TURN_H_VALUE);
    program_case(0, 1'b0);
    apb_write(ADDR_MEASURE, MEASURE_VALUE);
    apb_write(ADDR_STEP, STEP_VALUE);
    apb_write(ADDR_EMPTY, EMPTY_VALUE);
    apb_write(ADDR_SCRATCH, SCRATCH_VALUE);
    apb_write(harmonic_address(1, 9), 32'h0000_0456);
    write_table_entries(40);
    write_random_bank(0, bank_h);

    // Clear smp_reset_seen once the coefficients are loaded, as software does after power-up
    apb_write_strobe(ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001);
    expect_reset_flags(1'b0, 1'b0, "STATUS after software cleared smp_reset_seen");

    check_mode = CHECK_STREAM;
    reset_counts();
    start_stream(0, 0, 1'b0, EXPECT_FILE);
    note("streaming workload_l");
    wait_cycles(150);

    // Reset during a bridged read, then an access in the first cycle after it
    fork
      apb_access(1'b0, ADDR_CTRL, 32'h0, 4'h0, 1'b0, inflight_data, inflight_error, inflight_done);
      begin
        @(posedge clk_apb);
        #(period_apb + 5.0);
        pulse_reset(1'b1, 1'b0);
      end
    join
    if (!inflight_done) begin
      fail("the bridged read in flight at rst_smp_n did not complete");
    end
    check_bridged_outcome("read in flight at rst_smp_n", inflight_error, inflight_data, 32'h1, 1'b1);
    first_cycle_access(1'b0, ADDR_CTRL, 32'h0, data, error);
    check_bridged_outcome("CTRL read in the first cycle after rst_smp_n", error, data, 32'h1, 1'b1);
    note($sformatf("first access after rst_smp_n: PSLVERR %b, PRDATA 0x%08h", error, data));
    wait_smp_ready();
    wait_cycles(30);
    if (awaiting_fresh) begin
      fail("no fresh data on the output after rst_smp_n");
    end
    note($sformatf("fresh data %0d cycles after the release", fresh_cycle - release_cycle));

    // Accesses during a second reset
    @(posedge clk_apb);
    #2.0;
    fork
      pulse_reset(1'b1, 1'b0);
    join_none
    begin
      bit done;
      apb_access(1'b0, ADDR_CTRL, 32'h0, 4'h0, 1'b0, data, error, done);
      if (error !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("CTRL read during rst_smp_n: 0x%08h, PSLVERR %b, expected 0 with PSLVERR", data, error));
      end
      apb_access(1'b1, ADDR_MEASURE, 32'h0000_001F, 4'hF, 1'b0, data, error, done);
      if (error !== 1'b1) begin
        fail($sformatf("MEASURE write during rst_smp_n: PSLVERR %b, expected 1", error));
      end
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b0, data, error, done);
      if (error !== 1'b0 || data[1:0] !== 2'b11) begin
        fail($sformatf("STATUS during rst_smp_n reads 0x%08h, PSLVERR %b, expected smp_reset and band set", data, error));
      end
      if (stat_smp_reset !== 1'b1) begin
        fail("stat_smp_reset is low during rst_smp_n");
      end
      if (rst_smp_n !== 1'b0) begin
        fail("bench: the accesses during rst_smp_n outlasted the reset");
      end
    end
    wait (rst_smp_n === 1'b1);
    wait_smp_ready();

    // Register file, band and turns are kept; banks are back at identity
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    apb_expect(ADDR_TURN_H, TURN_H_VALUE, 32'hFFFF_FFFF, "TURN_H");
    apb_expect(ADDR_TURN_L, 32'(turn_l), 32'hFFFF_FFFF, "TURN_L");
    apb_expect(ADDR_MEASURE, MEASURE_VALUE, 32'hFFFF_FFFF, "MEASURE (written during the reset)");
    apb_expect(ADDR_STEP, STEP_VALUE, 32'hFFFF_FFFF, "STEP");
    apb_expect(ADDR_EMPTY, EMPTY_VALUE, 32'hFFFF_FFFF, "EMPTY");
    apb_expect(ADDR_SCRATCH, SCRATCH_VALUE, 32'hFFFF_FFFF, "SCRATCH");
    apb_expect(harmonic_address(1, 9), 32'h0000_0456, 32'hFFFF_FFFF, "HARMONIC L 9");
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'hFFFF_FFFF, "MEAS_STATUS");
    apb_expect(ADDR_STATUS, 32'h2, 32'h0000_000F, "STATUS");
    expect_reset_flags(1'b0, 1'b1, "STATUS after rst_smp_n, smp_reset_seen set");
    if (stat_band !== 1'b1) begin
      fail("stat_band is low after rst_smp_n");
    end
    expect_banks(0, identity, "bank H after rst_smp_n");
    expect_banks(1, identity, "bank L after rst_smp_n");
    check_table_entries(40, "after rst_smp_n");

    // rst_smp_n in every cycle of a bridged write
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      value = 32'(random_range(1, 4095));
      apb_read(harmonic_address(0, 10), harmonic_before);
      fork
        apb_access(1'b1, harmonic_address(0, 10), value, 4'hF, 1'b0, inflight_data, inflight_error, inflight_done);
        begin
          @(posedge clk_apb);
          #(period_apb * offset + 2.0 + random_range(0, 15));
          pulse_reset(1'b1, 1'b0);
        end
      join
      if (!inflight_done) begin
        fail($sformatf("bridged write with rst_smp_n at offset %0d did not complete", offset));
      end
      first_cycle_access(1'b0, ADDR_TURN_L, 32'h0, data, error);
      check_bridged_outcome($sformatf("TURN_L read in the first cycle after rst_smp_n at offset %0d", offset), error,
                            data, 32'(turn_l), 1'b1);
      wait_smp_ready();
      apb_read(harmonic_address(0, 10), data);
      if (inflight_error === 1'b0 && data !== value) begin
        fail($sformatf("HARMONIC H 10 reads 0x%08h after a write accepted at offset %0d, expected 0x%08h", data, offset,
                       value));
      end
      if (inflight_error === 1'b1 && data !== value && data !== harmonic_before) begin
        fail($sformatf("HARMONIC H 10 reads 0x%08h after a write refused at offset %0d, expected 0x%08h or 0x%08h",
                       data, offset, harmonic_before, value));
      end
    end
    wait_cycles(30);
    note($sformatf("compared %0d outputs, %0d mismatches", compared_count, mismatch_count));

    note("checking STATUS.smp_reset_seen");
    reset_seen_flag();
    note("checking STATUS reads and writes around the start of a reset");
    reset_start_reads();
    reset_start_writes();
    note("checking bridged reads around both ends of a reset");
    bridged_reset_edges();

    // Pulse rst_smp_n and then rst_apb_n before the next poll
    // rst_apb_n clears the flag, so only SCRATCH back at 0 tells software that the banks need loading again.
    note("checking rst_smp_n followed by rst_apb_n before the next poll");
    apb_write(bank_address(0, 0, FIELD_GAIN), 32'h0000_5000);
    apb_write(ADDR_SCRATCH, SCRATCH_VALUE);
    apb_write_strobe(ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001);
    expect_reset_flags(1'b0, 1'b0, "poll before rst_smp_n and rst_apb_n");
    pulse_reset(1'b1, 1'b0);
    wait_apb_cycles(5);
    pulse_reset(1'b0, 1'b1);
    wait_smp_ready();
    expect_reset_flags(1'b0, 1'b0, "STATUS after rst_smp_n and then rst_apb_n, smp_reset_seen cleared");
    apb_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after rst_smp_n and then rst_apb_n");
    apb_expect(bank_address(0, 0, FIELD_GAIN), {16'h0, GAIN_RESET}, 32'hFFFF_FFFF,
               "bank H lane 0 gain after rst_smp_n and then rst_apb_n");
    wait_cycles(30);
    if (awaiting_fresh) begin
      fail("no fresh data on the output after the last rst_smp_n");
    end

    note("checking bridged reads answered around the start of a reset");
    bridged_reset_answers(32'(turn_l));
  endtask

  // Bridged reads with rst_smp_n asserted in each cycle up to their answer
  // The slave's copy of rst_smp_n asserts only at the end of the cycle in which the pin asserts, so a read whose
  // answer the slave takes at that edge completes normally with the register's value. The bridge keeps its response
  // across rst_smp_n for this, and every earlier assertion gives PSLVERR with PRDATA 0. Each assertion comes early
  // in its cycle, so that the clk_smp side has cleared before the slave takes the answer. The read's latency moves
  // by a cycle with the phase of clk_smp, so the sweep is repeated until one assertion has met that cycle.
  task automatic bridged_reset_answers(logic [31:0] good_data);
    logic [31:0] data;
    logic error;
    bit done;
    real asserted_at;
    real answered_at;
    int served_after;
    int refused;
    int sweeps;
    served_after = 0;
    refused = 0;
    sweeps = 0;
    while (served_after == 0 && sweeps < 6) begin
      for (int offset = 3; offset < 11; offset++) begin
        fork
          begin
            apb_access(1'b0, ADDR_TURN_L, 32'h0, 4'h0, 1'b0, data, error, done);
            answered_at = $realtime - 1.0 - period_apb;
          end
          begin
            @(posedge clk_apb);
            #(period_apb * offset + 3.0 + 0.5 * sweeps);
            asserted_at = $realtime;
            pulse_reset(1'b1, 1'b0);
          end
        join
        if (!done) begin
          fail($sformatf("TURN_L read with rst_smp_n asserted in its cycle %0d did not complete", offset));
        end
        check_bridged_outcome($sformatf("TURN_L read with rst_smp_n asserted in its cycle %0d", offset), error, data,
                              good_data, 1'b1);
        refused += error === 1'b1;
        served_after += error === 1'b0 && answered_at > asserted_at;
        wait_smp_ready();
      end
      sweeps++;
    end
    note($sformatf("bridged reads against rst_smp_n in %0d sweeps: %0d refused, %0d served by an edge after the %s",
                   sweeps, refused, served_after, "assertion"));
    if (served_after == 0 || refused == 0) begin
      fail("the bridged reads missed the read answered in the cycle in which rst_smp_n asserted");
    end
    wait_cycles(30);
    if (awaiting_fresh) begin
      fail("no fresh data on the output after the reads against rst_smp_n");
    end
  endtask

  // Software's polling interval in the short reset check
  localparam real POLL_INTERVAL = 1000.0;

  // STATUS.smp_reset_seen across reads, writes and short resets
  task automatic reset_seen_flag();
    logic [31:0] data;
    logic error;
    bit done;
    bit set_at_start;
    bit set_after_start;
    int kept;
    int cleared;
    int same_cycle;
    real poll_time;
    logic [15:0] other_addresses [7];

    // Keep the stream running through the resets below
    if (source_kind == SOURCE_VECTOR) begin
      source_repeat = 1'b1;
    end
    else begin
      start_stream(0, 0, 1'b1, EXPECT_IDENTITY);
    end

    // Check that the resets above left it set, over several reads
    wait_smp_ready();
    for (int read = 0; read < 4; read++) begin
      expect_reset_flags(1'b0, 1'b1, $sformatf("STATUS read %0d after the last rst_smp_n", read + 1));
      wait_apb_cycles(10);
    end

    // Write STATUS without bit 4 or without PSTRB[0]
    apb_write(ADDR_STATUS, ~STATUS_RESET_SEEN);
    expect_reset_flags(1'b0, 1'b1, "STATUS after writing 0xFFFFFFEF");
    apb_write_strobe(ADDR_STATUS, STATUS_RESET_SEEN, 4'b1110);
    expect_reset_flags(1'b0, 1'b1, "STATUS after writing 0x10 with PSTRB 1110");

    // Read STATUS with 0x10 on PWDATA and PSTRB high, which is no write
    read_pwdata = STATUS_RESET_SEEN;
    read_pstrb = 4'hF;
    expect_reset_flags(1'b0, 1'b1, "STATUS read with PWDATA 0x10 and PSTRB 1111");
    read_pwdata = '0;
    read_pstrb = '0;
    expect_reset_flags(1'b0, 1'b1, "STATUS after a read with PWDATA 0x10 and PSTRB 1111");

    // Write 0x10 to the other local addresses
    other_addresses = '{ADDR_ID, ADDR_SCRATCH, 16'h000C, 16'h0014, 16'h0024, 16'h0044, 16'h0084};
    foreach (other_addresses[index]) begin
      apb_write_strobe(other_addresses[index], STATUS_RESET_SEEN, 4'b0001);
      expect_reset_flags(1'b0, 1'b1, $sformatf("STATUS after writing 0x10 to 0x%04h", other_addresses[index]));
    end

    // Write TURN_H, which shares address bits 7:2 with STATUS but sits behind the bridge
    apb_write(ADDR_TURN_H, 32'h0000_0110);
    expect_reset_flags(1'b0, 1'b1, "STATUS after writing 0x110 to TURN_H");
    apb_write(ADDR_TURN_H, TURN_H_VALUE);

    // Clear it with bit 4 and PSTRB[0]
    apb_write_strobe(ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001);
    expect_reset_flags(1'b0, 1'b0, "STATUS after writing 0x10 with PSTRB 0001");
    wait_apb_cycles(10);
    expect_reset_flags(1'b0, 1'b0, "STATUS 10 cycles after the clear");

    // Pulse rst_smp_n between two polls, which STATUS.smp_reset alone would miss
    poll_time = $realtime;
    expect_reset_flags(1'b0, 1'b0, "poll before a short rst_smp_n");
    wait_apb_cycles(5);
    pulse_reset(1'b1, 1'b0);
    #(poll_time + POLL_INTERVAL - $realtime);
    if (stat_smp_reset !== 1'b0) begin
      fail("stat_smp_reset still high at the poll after a short rst_smp_n");
    end
    expect_reset_flags(1'b0, 1'b1, $sformatf("poll %0.0f ns after the one before a %0.0f ns rst_smp_n", POLL_INTERVAL,
                                             RESET_LENGTH));

    // Write one while the clk_smp side is still in reset
    fork
      pulse_reset(1'b1, 1'b0, 4.0 * RESET_LENGTH);
    join_none
    data = 32'h0;
    poll_time = $realtime;
    while (!data[0] && $realtime - poll_time < RESET_LENGTH) begin
      apb_read(ADDR_STATUS, data);
    end
    if (!data[0]) begin
      fail("STATUS.smp_reset did not read 1 during a long rst_smp_n");
    end
    apb_write(ADDR_STATUS, STATUS_RESET_SEEN);
    expect_reset_flags(1'b1, 1'b1, "STATUS after writing 0x10 during rst_smp_n");
    wait (rst_smp_n === 1'b1);
    wait_smp_ready();
    expect_reset_flags(1'b0, 1'b1, "STATUS after the long rst_smp_n");

    // Write 0x10 in each cycle around the end of a reset
    // The write starts on successive clk_apb edges after the release. Where stat_smp_reset, the same register as
    // STATUS.smp_reset, is still 1 at that edge, the set wins and the flag stays. From the edge after its last 1 on,
    // the write clears the flag.
    kept = 0;
    cleared = 0;
    same_cycle = 0;
    for (int offset = 0; offset < 5; offset++) begin
      pulse_reset(1'b1, 1'b0);
      repeat (offset + 1) @(posedge clk_apb);
      #1.0;
      fork
        apb_access(1'b1, ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001, 1'b1, data, error, done);
        begin
          #(period_apb - 2.0);
          set_at_start = stat_smp_reset;
          #2.0;
          set_after_start = stat_smp_reset;
        end
      join
      if (!done || error !== 1'b0) begin
        fail($sformatf("write of 0x10 to STATUS %0d cycles after rst_smp_n rose: done %b, PSLVERR %b", offset + 2, done,
                       error));
      end
      wait_smp_ready();
      expect_reset_flags(1'b0, set_at_start, $sformatf("STATUS after writing 0x10 %0d cycles after rst_smp_n rose%s",
                         offset + 2, set_at_start ? (set_after_start ? ", smp_reset still 1" :
                         ", in the last cycle of smp_reset") : ""));
      kept += set_at_start;
      cleared += !set_at_start;
      same_cycle += set_at_start && !set_after_start;
    end
    note($sformatf("writes around the release: %0d left the flag set (%0d in the last cycle of smp_reset), %0d cleared it",
                   kept, same_cycle, cleared));
    if (same_cycle != 1 || cleared == 0) begin
      fail("the writes around the release missed the last cycle of smp_reset or the cycles after it");
    end
  endtask

  // Read STATUS in each cycle around the start of a reset
  // Cycles count from a reference edge. rst_smp_n asserts in cycle lead and the read is set up in cycle 3. The read
  // returns STATUS.smp_reset as it stands in its setup cycle and the flag as the cycle before left it, so the read set
  // up in the first cycle of smp_reset returns 0x01.
  task automatic reset_start_reads();
    logic [31:0] data;
    logic error;
    bit done;
    bit smp_before_setup;
    bit smp_in_setup;
    int lagging;
    lagging = 0;
    for (int lead = 0; lead < 4; lead++) begin
      apb_write_strobe(ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001);
      expect_reset_flags(1'b0, 1'b0, $sformatf("STATUS cleared before the read with rst_smp_n asserting in cycle %0d",
                                               lead));
      @(posedge clk_apb);
      #1.0;
      fork
        begin
          #(period_apb * lead + 5.0);
          pulse_reset(1'b1, 1'b0);
        end
        begin
          #(period_apb * 3.0);
          apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b1, data, error, done);
        end
        begin
          #(period_apb * 3.0 - 3.0);
          smp_before_setup = stat_smp_reset;
          #(period_apb);
          smp_in_setup = stat_smp_reset;
        end
      join
      if (!done || error !== 1'b0) begin
        fail($sformatf("STATUS read with rst_smp_n asserting in cycle %0d: done %b, PSLVERR %b", lead, done, error));
      end
      if (data[0] !== smp_in_setup || data[4] !== smp_before_setup || data[31:5] !== '0) begin
        fail($sformatf("STATUS read set up in cycle 3, rst_smp_n asserted in cycle %0d: 0x%08h, %s %b and %s %b", lead,
                       data, "expected smp_reset", smp_in_setup, "smp_reset_seen", smp_before_setup));
      end
      lagging += smp_in_setup && !smp_before_setup;
      wait_smp_ready();
    end
    note($sformatf("reads around the start of a reset: %0d returned smp_reset 1 with smp_reset_seen 0", lagging));
    if (lagging != 1) begin
      fail("the reads around the start of a reset missed the first cycle of smp_reset");
    end
  endtask

  // Write 0x10 to STATUS in each cycle around the start of a reset
  // Cycles count as in the reads above. The flag is set before each write. A write whose setup cycle still sees
  // smp_reset 0 clears it, and the reset sets it again at the end of the first cycle in which smp_reset reads 1, so
  // every write must leave it set. STATUS.smp_reset reads 1 from the second cycle after the one in which rst_smp_n
  // asserts and the flag from the third, and the read that follows the write is set up in cycle 6.
  task automatic reset_start_writes();
    logic [31:0] data;
    logic error;
    bit done;
    bit smp_in_setup;
    bit reset_in_setup;
    bit reset_before_setup;
    int began_in_setup;
    int began_before_setup;
    string label;
    began_in_setup = 0;
    began_before_setup = 0;
    for (int lead = 0; lead < 5; lead++) begin
      expect_reset_flags(1'b0, 1'b1, $sformatf("STATUS before the write of 0x10 with rst_smp_n asserting in cycle %0d",
                                               lead));
      @(posedge clk_apb);
      #1.0;
      fork
        begin
          #(period_apb * lead + 5.0);
          pulse_reset(1'b1, 1'b0);
        end
        begin
          #(period_apb * 3.0);
          reset_before_setup = !rst_smp_n;
          apb_access(1'b1, ADDR_STATUS, STATUS_RESET_SEEN, 4'b0001, 1'b1, data, error, done);
          expect_reset_flags(lead + 2 <= 6, lead + 3 <= 6, $sformatf("%s, rst_smp_n asserted in cycle %0d",
                             "STATUS right after writing 0x10 set up in cycle 3", lead));
        end
        begin
          #(period_apb * 4.0 - 3.0);
          smp_in_setup = stat_smp_reset;
          reset_in_setup = !rst_smp_n;
        end
      join
      if (!done || error !== 1'b0) begin
        fail($sformatf("write of 0x10 with rst_smp_n asserting in cycle %0d: done %b, PSLVERR %b", lead, done, error));
      end
      wait_smp_ready();
      label = $sformatf("STATUS after the reset asserted in cycle %0d, with 0x10 written in cycle 3", lead);
      if (reset_in_setup && !reset_before_setup) begin
        label = {label, ", whose setup cycle is the one in which the reset began"};
        began_in_setup++;
      end
      else if (reset_before_setup && !smp_in_setup) begin
        label = {label, ", whose setup cycle follows the one in which the reset began"};
        began_before_setup++;
      end
      expect_reset_flags(1'b0, 1'b1, label);
    end
    if (began_in_setup != 1 || began_before_setup != 1) begin
      fail("the writes around the start of a reset missed the cycle in which it began or the one after it");
    end
  endtask

  // Bridged reads around both ends of a reset
  // The slave refuses bridged transfers on its synchronized copy of rst_smp_n, which asserts at the end of the cycle
  // in which the pin asserts and which STATUS.smp_reset follows one cycle later. So a read set up in the cycle in
  // which rst_smp_n asserts is taken by the bridge and refused one cycle late, one set up in the next cycle is
  // refused in its access phase while smp_reset still reads 0, and one set up in the last cycle of smp_reset is
  // served.
  task automatic bridged_reset_edges();
    logic [31:0] ctrl_value;
    logic [31:0] data;
    logic error;
    bit done;
    bit smp_in_setup;
    bit reset_in_setup;
    bit reset_before_setup;
    real started;
    int cycles;
    int refused_early;
    int refused_waiting;
    int served_late;
    int refused_late;
    apb_read(ADDR_CTRL, ctrl_value);

    // Start of a reset: cycles count as in the reads above, with the read set up in cycle 3
    refused_early = 0;
    refused_waiting = 0;
    for (int lead = 2; lead < 5; lead++) begin
      @(posedge clk_apb);
      #1.0;
      fork
        begin
          #(period_apb * lead + 5.0);
          pulse_reset(1'b1, 1'b0);
        end
        begin
          #(period_apb * 3.0);
          reset_before_setup = !rst_smp_n;
          started = $realtime;
          apb_access(1'b0, ADDR_CTRL, 32'h0, 4'h0, 1'b1, data, error, done);
          cycles = $rtoi(($realtime - started) / period_apb + 0.5);
        end
        begin
          #(period_apb * 4.0 - 3.0);
          smp_in_setup = stat_smp_reset;
          reset_in_setup = !rst_smp_n;
        end
      join
      if (!done) begin
        fail($sformatf("CTRL read with rst_smp_n asserting in cycle %0d did not complete", lead));
      end
      else if (reset_before_setup) begin
        if (error !== 1'b1 || data !== 32'h0 || cycles != 2) begin
          fail($sformatf("CTRL read set up after rst_smp_n asserted (smp_reset %b): 0x%08h, PSLVERR %b, %0d cycles, %s",
                         smp_in_setup, data, error, cycles, "expected 0 with PSLVERR in the access phase"));
        end
        refused_early += !smp_in_setup;
      end
      else if (reset_in_setup) begin
        if (error !== 1'b1 || data !== 32'h0 || cycles != 3) begin
          fail($sformatf("CTRL read set up in the cycle in which rst_smp_n asserted: 0x%08h, PSLVERR %b, %0d %s",
                         data, error, cycles, "cycles, expected 0 with PSLVERR after one wait state"));
        end
        refused_waiting++;
      end
      else begin
        check_bridged_outcome($sformatf("CTRL read in flight when rst_smp_n asserted in cycle %0d", lead), error, data,
                              ctrl_value, 1'b1);
      end
      wait_smp_ready();
    end

    // End of a reset: the read is set up on the 1st to 4th clk_apb edge after the release
    served_late = 0;
    refused_late = 0;
    for (int offset = 0; offset < 4; offset++) begin
      pulse_reset(1'b1, 1'b0);
      repeat (offset + 1) @(posedge clk_apb);
      #1.0;
      fork
        apb_access(1'b0, ADDR_CTRL, 32'h0, 4'h0, 1'b1, data, error, done);
        begin
          #(period_apb - 2.0);
          smp_in_setup = stat_smp_reset;
        end
      join
      if (!done) begin
        fail($sformatf("CTRL read %0d cycles after rst_smp_n rose did not complete", offset + 2));
      end
      else if (error === 1'b1) begin
        if (!smp_in_setup || data !== 32'h0) begin
          fail($sformatf("CTRL read %0d cycles after rst_smp_n rose: PSLVERR with PRDATA 0x%08h, smp_reset %b %s",
                         offset + 2, data, smp_in_setup, "in its setup cycle"));
        end
        refused_late++;
      end
      else begin
        if (error !== 1'b0 || data !== ctrl_value) begin
          fail($sformatf("CTRL read %0d cycles after rst_smp_n rose: 0x%08h, PSLVERR %b, expected 0x%08h", offset + 2,
                         data, error, ctrl_value));
        end
        served_late += smp_in_setup;
      end
      wait_smp_ready();
    end
    note($sformatf("bridged reads: %0d refused after a wait state and %0d refused while smp_reset read 0 %s",
                   refused_waiting, refused_early, $sformatf("at the start, %0d refused and %0d served %s",
                   refused_late, served_late, "with smp_reset 1 at the end")));
    if (refused_waiting != 1 || refused_early != 1 || served_late != 1 || refused_late == 0) begin
      fail({"the bridged reads missed the cycle in which rst_smp_n asserted, the one after it or the last cycle of ",
            "smp_reset"});
    end
  endtask

  // Both resets from a random state, register access, marker faults
  task automatic run_resets_registers();
    logic [31:0] data;
    logic error;
    logic [31:0] inflight_data;
    logic inflight_error;
    bit inflight_done;
    logic [15:0] identity [12];
    logic [15:0] words [12];
    logic [15:0] harmonic_slot;
    logic [31:0] harmonic_value;
    logic [31:0] harmonic_kept [logic [15:0]];
    watchdog_limit = 800000.0;
    identity_words(identity);
    bring_up();

    // Random register state in band L with calibration running
    synth_period = random_range(16, 48);
    synth_phase = 0;
    source_kind = SOURCE_SYNTH;
    apb_write(ADDR_TURN_H, 32'(random_range(16, 1024)));
    apb_write(ADDR_TURN_L, 32'(synth_period));
    switch_band(1, 32'h1);
    apb_write(ADDR_MEASURE, (random_next() & 32'h00FF_3F00) | 32'(random_range(0, 1)));
    apb_write(ADDR_STEP, random_next());
    apb_write(ADDR_EMPTY, random_next() & 32'h000F_000F);
    apb_write(ADDR_SCRATCH, random_next());
    for (int index = 0; index < 8; index++) begin
      harmonic_slot = harmonic_address(random_range(0, 1), random_range(0, 63));
      harmonic_value = random_next();
      apb_write(harmonic_slot, harmonic_value);
      harmonic_kept[harmonic_slot] = harmonic_value & HARMONIC_MASK;
    end
    write_table_entries(random_range(60, 200));
    write_random_bank(0, words);
    write_random_bank(1, words);
    apb_write(ADDR_CTRL, 32'h1 | (random_next() & 32'h6));
    wait_cycles(random_range(20, 200));

    // Both resets in the middle of a bridged write
    follow_clock = 1'b1;
    source_kind = SOURCE_PROBE;
    expect_mode = EXPECT_IDENTITY;
    fork
      apb_access(1'b1, ADDR_MEASURE, random_next(), 4'hF, 1'b0, inflight_data, inflight_error, inflight_done);
      begin
        @(posedge clk_apb);
        #(period_apb * random_range(1, 4) + 2.0 + random_range(0, 15));
        pulse_reset(1'b1, 1'b1);
      end
    join
    fresh_deadline = cycle + 64;
    first_cycle_access(1'b0, ADDR_ID, 32'h0, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after both resets: 0x%08h, PSLVERR %b", data, error));
    end
    wait_smp_ready();
    if (drive_band != 0) begin
      wait_band_change(band_change_count);
    end
    wait_cycles(80);
    follow_clock = 1'b0;
    if (awaiting_fresh) begin
      fail("no fresh data on the output after both resets");
    end

    // Every register at its reset value, band back to H
    note("checking reset values");
    if ({stat_band, stat_busy, stat_marker_error, stat_smp_reset} !== 4'b0000) begin
      fail($sformatf("status pins band %b busy %b marker_error %b smp_reset %b after both resets", stat_band, stat_busy,
                     stat_marker_error, stat_smp_reset));
    end
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'hFFFF_FFFF, "MEAS_STATUS");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    apb_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH");
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    apb_expect(ADDR_TURN_H, TURN_RESET, 32'hFFFF_FFFF, "TURN_H");
    apb_expect(ADDR_TURN_L, TURN_RESET, 32'hFFFF_FFFF, "TURN_L");
    apb_expect(ADDR_MEASURE, MEASURE_RESET, 32'hFFFF_FFFF, "MEASURE");
    apb_expect(ADDR_STEP, STEP_RESET, 32'hFFFF_FFFF, "STEP");
    apb_expect(ADDR_EMPTY, 32'h0, 32'hFFFF_FFFF, "EMPTY");
    apb_expect(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    foreach (harmonic_kept[address]) begin
      apb_expect(address, harmonic_kept[address], 32'hFFFF_FFFF, $sformatf("HARMONIC 0x%04h kept", address));
    end
    expect_banks(0, identity, "bank H after both resets");
    expect_banks(1, identity, "bank L after both resets");

    // Both resets in every cycle of a bridged write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_access(1'b1, ADDR_TURN_L, 32'd500, 4'hF, 1'b0, inflight_data, inflight_error, inflight_done);
        begin
          @(posedge clk_apb);
          #(period_apb * offset + 2.0 + random_range(0, 15));
          pulse_reset(1'b1, 1'b1);
        end
      join
      first_cycle_access(1'b0, ADDR_SCRATCH, 32'h0, data, error);
      if (error !== 1'b0 || data !== 32'h0) begin
        fail($sformatf("SCRATCH read in the first cycle after both resets at offset %0d: 0x%08h, PSLVERR %b", offset,
                       data, error));
      end
      wait_smp_ready();
      apb_expect(ADDR_TURN_L, TURN_RESET, 32'hFFFF_FFFF, $sformatf("TURN_L after both resets at offset %0d", offset));
      apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after both resets at offset %0d", offset));
    end
    wait_cycles(40);
    if (awaiting_fresh) begin
      fail("no fresh data on the output after the last reset");
    end

    // Both resets with rst_apb_n released last, which leaves smp_reset_seen clear
    pulse_reset(1'b1, 1'b1, RESET_LENGTH, 5.0 * period_apb);
    wait_smp_ready();
    expect_reset_flags(1'b0, 1'b0, "STATUS after both resets with rst_apb_n released 100 ns after rst_smp_n");
    wait_cycles(40);
    if (awaiting_fresh) begin
      fail("no fresh data on the output after both resets with rst_apb_n released last");
    end

    // Register access
    note("checking register access");
    register_access();

    // Marker faults
    note("checking marker faults");
    marker_faults();

    // Harmonic sweeps and the empty range
    note("checking harmonic sweeps with the empty range inside and past the turn");
    empty_range_sweeps();

    // Harmonic count lowered in mid-measurement
    harmonic_count_lowered();
  endtask

  // Harmonic bins of two measurements that differ only in the empty range
  // Neither range gives an offset sweep, so the banks and the stream stay as they are, and a harmonic sweep runs over
  // the whole turn whatever the empty range. Eight harmonics keep the first one's bins readable while the others sweep.
  task automatic empty_range_sweeps();
    logic [31:0] status;
    logic [63:0] no_range [4];
    logic [63:0] past_range [4];
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);

    // Put identity taps in the table entry of skew 0, which holds whatever was last written there, and apply them
    for (int tap = 0; tap < TAPS; tap++) begin
      apb_write(table_address(128, tap), tap == CENTER ? 32'h0000_4000 : 32'h0);
    end
    apb_write(ADDR_COMMAND, 32'h1);
    wait_loader_idle();

    // Same turn, stream and harmonics, with no empty range and then one past the turn
    apb_write(ADDR_MEASURE, 32'h0040_0702);
    for (int harmonic = 0; harmonic < 8; harmonic++) begin
      apb_write(harmonic_address(0, harmonic), 32'(5 + harmonic));
    end
    apb_write(ADDR_EMPTY, 32'h0);
    sweep_bins("no empty buckets", no_range);
    apb_write(ADDR_EMPTY, 32'h0010_003C);
    sweep_bins("16 empty buckets from bucket 60 of 64", past_range);
    for (int lane = 0; lane < 4; lane++) begin
      if (past_range[lane] !== no_range[lane]) begin
        fail($sformatf("harmonic bin of lane %0d reads re 0x%08h im 0x%08h with the empty range past the turn, %s",
                       lane, past_range[lane][31:0], past_range[lane][63:32],
                       $sformatf("re 0x%08h im 0x%08h with none", no_range[lane][31:0], no_range[lane][63:32])));
      end
    end
  endtask

  // Run one measurement up to the bins of its first harmonic, stop it and read them
  task automatic sweep_bins(string label, output logic [63:0] words [4]);
    logic [31:0] status;
    logic [31:0] real_part;
    logic [31:0] imaginary_part;
    real start;
    apb_write(ADDR_CTRL, 32'h2);

    // Wait for the clear at the measurement start, then for the bin of lane 3
    start = $realtime;
    real_part = 32'hFFFF_FFFF;
    imaginary_part = 32'hFFFF_FFFF;
    while ((real_part != 32'h0 || imaginary_part != 32'h0) && $realtime - start < 20000.0) begin
      apb_read(bin_address(0, 3, 0), real_part);
      apb_read(bin_address(0, 3, 1), imaginary_part);
    end
    while (real_part == 32'h0 && imaginary_part == 32'h0 && $realtime - start < 40000.0) begin
      apb_read(bin_address(0, 3, 0), real_part);
      apb_read(bin_address(0, 3, 1), imaginary_part);
    end
    if (real_part == 32'h0 && imaginary_part == 32'h0) begin
      fail($sformatf("%s: the harmonic bin of lane 3 still reads zero %0.0f ns after the start", label,
                     $realtime - start));
    end

    // Stop in the later harmonics, so that the bins stay until the next measurement
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(bin_address(0, lane, 0), real_part);
      apb_read(bin_address(0, lane, 1), imaginary_part);
      words[lane] = {imaginary_part, real_part};
    end
    note($sformatf("%s: harmonic bins re %0d %0d %0d %0d", label, $signed(words[0][31:0]), $signed(words[1][31:0]),
                   $signed(words[2][31:0]), $signed(words[3][31:0])));
  endtask

  task automatic register_access();
    logic [31:0] data;
    logic [31:0] bin_before;
    logic [15:0] words [12];
    logic [15:0] unmapped_list [14];

    // APB side registers
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(16'h0002, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 0x0002");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    apb_write(ADDR_SCRATCH, 32'hA5C3_0F96);
    apb_expect(ADDR_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(16'h000B, 32'h5A3C_F069);
    apb_expect(ADDR_SCRATCH, 32'h5A3C_F069, 32'hFFFF_FFFF, "SCRATCH written at byte address 0x000B");
    apb_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    apb_write_strobe(ADDR_SCRATCH, 32'h1234_5678, 4'b0101);
    apb_expect(ADDR_SCRATCH, 32'hFF34_FF78, 32'hFFFF_FFFF, "SCRATCH after PSTRB 0101");
    apb_write_strobe(ADDR_SCRATCH, 32'h0000_0000, 4'b0000);
    apb_expect(ADDR_SCRATCH, 32'hFF34_FF78, 32'hFFFF_FFFF, "SCRATCH after PSTRB 0000");
    apb_write_strobe(ADDR_SCRATCH, 32'h0000_0000, 4'b1010);
    apb_expect(ADDR_SCRATCH, 32'h0034_0078, 32'hFFFF_FFFF, "SCRATCH after PSTRB 1010");

    // Control registers and clamps
    apb_write(ADDR_CTRL, 32'hFFFF_FFF8);
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL undefined bits");
    apb_write(ADDR_CTRL, 32'h4);
    apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF, "CTRL fill_balanced");
    apb_write(ADDR_CTRL, 32'h0);
    foreach (turn_cases[index]) begin
      apb_write(ADDR_TURN_H, turn_cases[index][0]);
      apb_expect(ADDR_TURN_H, turn_cases[index][1], 32'hFFFF_FFFF, $sformatf("TURN_H written %0d", turn_cases[index][0]));
      apb_write(ADDR_TURN_L, turn_cases[index][0]);
      apb_expect(ADDR_TURN_L, turn_cases[index][1], 32'hFFFF_FFFF, $sformatf("TURN_L written %0d", turn_cases[index][0]));
    end
    apb_write(ADDR_MEASURE, 32'h00AB_2A0C);
    apb_expect(ADDR_MEASURE, 32'h00AB_2A0C, 32'hFFFF_FFFF, "MEASURE");
    apb_write(ADDR_MEASURE, 32'hFFFF_FFFF);
    apb_expect(ADDR_MEASURE, 32'h00FF_3F10, 32'hFFFF_FFFF, "MEASURE with turns clamped to 16");
    apb_write(ADDR_MEASURE, 32'h0000_0011);
    apb_expect(ADDR_MEASURE, 32'h0000_0010, 32'hFFFF_FFFF, "MEASURE written 17 turns");
    apb_write(ADDR_MEASURE, MEASURE_RESET);
    apb_write(ADDR_STEP, 32'hFFFF_FFFF);
    apb_expect(ADDR_STEP, 32'h0000_0FFF, 32'hFFFF_FFFF, "STEP");
    apb_write(ADDR_STEP, 32'h0000_0A5C);
    apb_expect(ADDR_STEP, 32'h0000_0A5C, 32'hFFFF_FFFF, "STEP");
    apb_write(ADDR_EMPTY, 32'hFFFF_FFFF);
    apb_expect(ADDR_EMPTY, EMPTY_MASK, 32'hFFFF_FFFF, "EMPTY");
    apb_write(ADDR_EMPTY, 32'h0);
    apb_write_strobe(ADDR_EMPTY, 32'h07FF_03FF, 4'b0100);
    apb_expect(ADDR_EMPTY, 32'h00FF_0000, 32'hFFFF_FFFF, "EMPTY after PSTRB 0100");
    apb_write_strobe(ADDR_EMPTY, 32'h07FF_03FF, 4'b0001);
    apb_expect(ADDR_EMPTY, 32'h00FF_00FF, 32'hFFFF_FFFF, "EMPTY after PSTRB 0001");
    apb_write(ADDR_EMPTY, 32'h0);
    apb_write(ADDR_COMMAND, 32'h0);
    apb_expect(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");

    // Harmonic lists
    for (int index = 0; index < 8; index++) begin
      int band;
      int slot;
      logic [31:0] value;
      band = index % 2;
      slot = random_range(0, 63);
      value = random_next();
      apb_write(harmonic_address(band, slot), value);
      apb_expect(harmonic_address(band, slot), value & HARMONIC_MASK, 32'hFFFF_FFFF,
                 $sformatf("HARMONIC band %0d slot %0d", band, slot));
      apb_write(harmonic_address(band, slot), 32'h0);
    end
    apb_write(harmonic_address(1, 63), 32'h0);
    apb_write_strobe(harmonic_address(1, 63), 32'h0000_0FFF, 4'b0010);
    apb_expect(harmonic_address(1, 63), 32'h0000_0F00, 32'hFFFF_FFFF, "HARMONIC after PSTRB 0010");
    apb_write(harmonic_address(1, 63), 32'h0);

    // Banks, index and clamps of the index
    write_random_bank(1, words);
    words[2] = 16'h7FFF;
    words[5] = 16'h8000;
    words[8] = 16'hFF00;
    words[11] = 16'h00FF;
    for (int lane = 0; lane < 4; lane++) begin
      apb_write(bank_address(1, lane, FIELD_SKEW), {16'h0, words[lane * 3 + 2]});
    end
    expect_banks(1, words, "bank L written");
    apb_write(bank_address(1, 0, FIELD_INDEX), 32'h0);
    apb_expect(bank_address(1, 0, FIELD_INDEX), 32'd255, 32'hFFFF_FFFF, "INDEX after a write");
    apb_write(bank_address(1, 2, FIELD_GAIN), 32'h0000_4000);
    apb_write_strobe(bank_address(1, 2, FIELD_GAIN), 32'h0000_12FF, 4'b0001);
    apb_expect(bank_address(1, 2, FIELD_GAIN), 32'h0000_40FF, 32'hFFFF_FFFF, "GAIN after PSTRB 0001");

    // Delay table
    write_table_entries(random_range(0, 252));
    check_table_entries(table_first_entry, "written");
    apb_write(table_address(255, 0), 32'hFFFF_FFFF);
    apb_expect(table_address(255, 0), 32'h0000_FFFF, 32'hFFFF_FFFF, "TABLE entry 255 tap 0");
    apb_write(table_address(255, 1), 32'h0000_1234);
    apb_write_strobe(table_address(255, 1), 32'h0000_ABCD, 4'b0001);
    apb_expect(table_address(255, 1), 32'h0000_12CD, 32'hFFFF_FFFF, "TABLE after PSTRB 0001");
    apb_write_strobe(table_address(255, 1), 32'h0000_ABCD, 4'b0010);
    apb_expect(table_address(255, 1), 32'h0000_ABCD, 32'hFFFF_FFFF, "TABLE after PSTRB 0010");

    // Bins are read-only
    apb_read(bin_address(3, 2, 1), bin_before);
    apb_write(bin_address(3, 2, 1), ~bin_before);
    apb_expect(bin_address(3, 2, 1), bin_before, 32'hFFFF_FFFF, "BINS after a write");

    // Unmapped addresses read 0 and ignore writes
    apb_write(ADDR_SCRATCH, 32'h1357_9BDF);
    apb_write(ADDR_CTRL, 32'h4);
    unmapped_list = '{16'h000C, 16'h00FC, 16'h0120, 16'h01FC, 16'h0280, 16'h02FC, 16'h0FFC, 16'h1200, 16'h4000,
                      16'h7FFC, 16'hA800, 16'hC000, 16'hFFFC, 16'h0300};
    foreach (unmapped_list[index]) begin
      apb_write(unmapped_list[index], 32'hFFFF_FFFF);
      apb_expect(unmapped_list[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%04h", unmapped_list[index]));
    end
    apb_expect(ADDR_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  int turn_cases [5][2] = '{'{600, 600}, '{8, 16}, '{2047, 1024}, '{16, 16}, '{1024, 1024}};

  // Early and missing markers during a measurement
  task automatic marker_faults();
    logic [31:0] status;
    logic [15:0] first_bank [12];
    logic [15:0] second_bank [12];
    logic [15:0] identity [12];
    identity_words(identity);
    synth_period = 64;
    synth_phase = 0;
    synth_early_at = -1;
    synth_drop = 1'b0;
    source_kind = SOURCE_SYNTH;
    check_mode = CHECK_OFF;
    apb_write(ADDR_TURN_H, 32'd64);
    apb_write(ADDR_MEASURE, 32'h0040_0004);
    apb_write(ADDR_EMPTY, 32'h0010_0000);
    apb_write(ADDR_STEP, STEP_RESET);
    apb_write(harmonic_address(0, 0), 32'h0);
    apb_write(ADDR_MEAS_STATUS, 32'h0002_0000);
    apb_write(ADDR_CTRL, 32'h2);

    // One good measurement, whose offset update is visible
    wait_measurement(1, 300000.0, status);
    read_banks(0, first_bank);
    if (first_bank[3] == 16'h0) begin
      fail("the first measurement left the lane 1 offset at 0 with a DC level on lane 1");
    end
    note($sformatf("first measurement done, lane 1 offset 0x%04h", first_bank[3]));

    // Early marker in the second measurement's accumulation
    wait_cycles(700);
    synth_marker_sent = 1'b0;
    synth_early_at = 20;
    wait (synth_marker_sent);
    note("early marker sent");
    wait_abort(1, status);
    if (status[17] !== 1'b1 || int'(status[15:0]) != 1) begin
      fail($sformatf("after an early marker MEAS_STATUS reads 0x%08h, expected marker_error and count 1", status));
    end
    expect_banks(0, first_bank, "bank H after the early marker");
    apb_expect(ADDR_STATUS, 32'h8, 32'h8, "STATUS.marker_error after the early marker");
    if (stat_marker_error !== 1'b1) begin
      fail("stat_marker_error is low after the early marker");
    end

    // Marker error is write-one-to-clear
    apb_write(ADDR_MEAS_STATUS, 32'hFFFD_FFFF);
    apb_expect(ADDR_MEAS_STATUS, 32'h0002_0000, 32'h0002_0000, "MEAS_STATUS.marker_error after writing 0");
    apb_write(ADDR_MEAS_STATUS, 32'h0002_0000);
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'h0002_0000, "MEAS_STATUS.marker_error after writing 1");
    wait_apb_cycles(4);
    apb_expect(ADDR_STATUS, 32'h0, 32'h8, "STATUS.marker_error after the clear");
    if (stat_marker_error !== 1'b0) begin
      fail("stat_marker_error is still high after the clear");
    end

    // Missing marker in the next measurement
    wait_measurement(2, 300000.0, status);
    read_banks(0, second_bank);
    wait_cycles(700);
    synth_marker_sent = 1'b0;
    synth_drop = 1'b1;
    wait (synth_marker_sent);
    note("marker left out");
    wait_abort(2, status);
    if (status[17] !== 1'b1 || int'(status[15:0]) != 2) begin
      fail($sformatf("after a missing marker MEAS_STATUS reads 0x%08h, expected marker_error and count 2", status));
    end
    expect_banks(0, second_bank, "bank H after the missing marker");
    apb_write(ADDR_CTRL, 32'h0);

    // Faults with no measurement running, seen by the top's own turn counter
    wait_cycles(200);
    apb_write(ADDR_MEAS_STATUS, 32'h0002_0000);
    wait_cycles(200);
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'h0002_0000, "MEAS_STATUS.marker_error with regular markers and no measurement");
    synth_marker_sent = 1'b0;
    synth_drop = 1'b1;
    wait (synth_marker_sent);
    wait_cycles(8);
    note("marker left out with no measurement running");
    apb_expect(ADDR_MEAS_STATUS, 32'h0002_0000, 32'h0002_0000, "MEAS_STATUS.marker_error after a missing marker, idle");
    wait_cycles(200);
    apb_write(ADDR_MEAS_STATUS, 32'h0002_0000);
    wait_cycles(200);
    apb_expect(ADDR_MEAS_STATUS, 32'h0, 32'h0002_0000, "MEAS_STATUS.marker_error cleared, idle");
    synth_marker_sent = 1'b0;
    synth_early_at = 20;
    wait (synth_marker_sent);
    wait_cycles(8);
    note("early marker sent with no measurement running");
    apb_expect(ADDR_MEAS_STATUS, 32'h0002_0000, 32'h0002_0000, "MEAS_STATUS.marker_error after an early marker, idle");
  endtask

  task automatic wait_abort(int target, output logic [31:0] status);
    real start;
    start = $realtime;
    status = '0;
    while (int'(status[31:24]) < target && $realtime - start < 20000.0) begin
      apb_read(ADDR_MEAS_STATUS, status);
    end
    if (int'(status[31:24]) != target) begin
      fail($sformatf("aborted measurement count reads %0d, expected %0d (MEAS_STATUS 0x%08h)", status[31:24], target,
                     status));
    end
  endtask

  // Requests that meet

  // Start the turn source from its marker
  task automatic start_turn(int period, int empty_first, int empty_count, int level [4]);
    turn_period = period;
    turn_phase = 0;
    turn_empty_first = empty_first;
    turn_empty_count = empty_count;
    turn_level = level;
    source_kind = SOURCE_TURN;
  endtask

  // Wait until the turn source is about to drive a phase
  task automatic wait_turn_phase(int phase);
    wait (turn_phase != phase);
    wait (turn_phase == phase);
  endtask

  // Fail if a phase would run past the cycle logs
  task automatic check_log_room(int cycles, string label);
    if (cycle + cycles >= MAX_CYCLES) begin
      fail($sformatf("%s needs %0d cycles from cycle %0d, past the %0d logged", label, cycles, cycle, MAX_CYCLES));
      finish_run();
    end
  endtask

  // Coefficient sets of the apply checks, numbered in the order they are written and kept by number modulo 4
  int set_offset [4][4];
  int set_gain [4][4];
  int set_tap [4][4][8];

  // Output of one logged input cycle with one set, from the correction arithmetic
  function automatic logic [63:0] set_output(int set, int input_cycle);
    logic [63:0] result;
    longint accumulator;
    longint product;
    int index;
    int lane;
    int sample;
    for (int partition = 0; partition < 4; partition++) begin
      accumulator = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        index = 4 * input_cycle + partition + tap - CENTER;
        lane = index % 4;
        sample = int'($signed(input_log[index / 4][12 * lane +: 12]));
        product = longint'(sample * 16 - set_offset[set % 4][lane]) * longint'(set_gain[set % 4][lane]);
        accumulator += longint'(set_tap[set % 4][partition][tap]) * longint'(saturate16((product + 8192) >>> 14));
      end
      result[16 * partition +: 16] = 16'(saturate16((accumulator + 8192) >>> 14));
    end
    return result;
  endfunction

  // Two applies before one marker
  // Trial t runs set 2t, applies set 2t+1, then writes set 2t+2 and applies it a chosen number of cycles before the
  // next marker. Set 2t+1 may serve from that marker to the next one, and set 2t+2 must follow by then. The next
  // trial's first set is written while the second waits for its marker, because a bank write reaches the partitions
  // only through a load.
  localparam int PAIR_TURN = 512;
  localparam int PAIR_ENTRY = 96;
  localparam int PAIR_LEADS [3] = '{10, 20, 30};
  int pair_tap [12][8];

  task automatic apply_pair();
    int level [4];
    int base;
    int first;
    int start;
    int last;
    int current;
    int next;
    int switches [3];
    int mixed;
    logic [63:0] got;
    logic [63:0] expected [3];
    note("checking two applies before one marker");
    watchdog_limit = $realtime + 120000.0;
    check_log_room($size(PAIR_LEADS) * 3 * PAIR_TURN + 2000, "the two-apply check");
    check_mode = CHECK_OFF;

    // Take set 0, the set in use, from the registers
    read_coefficients(0);
    for (int lane = 0; lane < 4; lane++) begin
      set_offset[0][lane] = read_offset[lane];
      set_gain[0][lane] = read_gain[lane];
      for (int tap = 0; tap < TAPS; tap++) begin
        set_tap[0][lane][tap] = read_tap[lane][tap];
      end
    end

    // Load three groups of four table entries for the new sets
    for (int entry = 0; entry < 12; entry++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        pair_tap[entry][tap] = tap == CENTER ? random_range(10000, 18000) : random_range(-3000, 3000);
        apb_write(table_address(PAIR_ENTRY + entry, tap), 32'(pair_tap[entry][tap]) & 32'hFFFF);
      end
    end
    apb_write(ADDR_TURN_H, PAIR_TURN);
    level = '{0, 0, 0, 0};
    start_turn(PAIR_TURN, 0, 0, level);
    write_pair_set(1);

    foreach (PAIR_LEADS[trial]) begin
      base = 2 * trial;

      // Apply the first set, then write the second and apply it before the marker
      wait_turn_phase(16);
      first = cycle;
      apb_write(ADDR_COMMAND, 32'h1);
      wait_loader_idle();
      write_pair_set(base + 2);
      if (turn_phase >= PAIR_TURN - PAIR_LEADS[trial]) begin
        fail($sformatf("trial %0d: the second set was written only at phase %0d of the turn", trial, turn_phase));
      end
      wait_turn_phase(PAIR_TURN - PAIR_LEADS[trial]);
      start = cycle;
      apb_write(ADDR_COMMAND, 32'h1);
      wait_loader_idle();
      if (trial + 1 < $size(PAIR_LEADS)) begin
        write_pair_set(base + 3);
      end
      wait (cycle >= start + PAIR_LEADS[trial] + PAIR_TURN + 2 * LATENCY);
      last = cycle - LATENCY - 2;

      // Follow the sets in order, each switch at a marker line
      current = 0;
      mixed = 0;
      switches = '{first, -1, -1};
      for (int input_cycle = first; input_cycle <= last; input_cycle++) begin
        got = out_log[input_cycle + LATENCY][63:0];
        for (int set = 0; set < 3; set++) begin
          expected[set] = set_output(base + set, input_cycle);
        end
        if (got === expected[current]) begin
          continue;
        end
        next = -1;
        for (int set = 2; set > current; set--) begin
          if (got === expected[set]) begin
            next = set;
          end
        end
        if (next >= 0 && input_log[input_cycle][48] && mixed == 0) begin
          current = next;
          switches[next] = input_cycle;
          continue;
        end
        if (mixed == 0) begin
          fail($sformatf("trial %0d, input cycle %0d%s: output %h, set %0d gives %h, set %0d %h, set %0d %h", trial,
                         input_cycle, input_log[input_cycle][48] ? " (marker)" : "", got, base + current,
                         expected[current], base + 1, expected[1], base + 2, expected[2]));
        end
        mixed++;
      end
      if (mixed > 0) begin
        fail($sformatf("trial %0d: %0d outputs from input cycle %0d on are not corrected with one whole set", trial,
                       mixed, first));
      end
      else if (current != 2) begin
        fail($sformatf("trial %0d: set %0d never reached the output", trial, base + 2));
      end
      note($sformatf("trial %0d, second apply %0d cycles before the marker: set %0d from cycle %0d, set %0d from %0d",
                     trial, PAIR_LEADS[trial], base + 1, switches[1], base + 2, switches[2]));
    end
  endtask

  // Write a random bank to band H whose lanes select the table entries of the set's group
  task automatic write_pair_set(int set);
    int entry;
    for (int lane = 0; lane < 4; lane++) begin
      entry = PAIR_ENTRY + 4 * ((set - 1) % 3) + lane;
      set_offset[set % 4][lane] = random_range(-1200, 1200);
      set_gain[set % 4][lane] = random_range(12000, 20000);
      for (int tap = 0; tap < TAPS; tap++) begin
        set_tap[set % 4][lane][tap] = pair_tap[entry - PAIR_ENTRY][tap];
      end
      apb_write(bank_address(0, lane, FIELD_OFFSET), 32'(set_offset[set % 4][lane]) & 32'hFFFF);
      apb_write(bank_address(0, lane, FIELD_GAIN), 32'(set_gain[set % 4][lane]));
      apb_write(bank_address(0, lane, FIELD_SKEW), 32'((entry - 128) * 256) & 32'hFFFF);
    end
  endtask

  // COMMAND.apply back to back while measurements update the bank
  // The identity gains and taps leave y = 16 x - offset in every lane, so the stream shows the offsets that each
  // marker switches in. Every measurement moves all four offsets, so a set that changes some lanes only is no bank.
  localparam int UPDATE_TURN = 32;
  localparam int UPDATE_APPLIES = 150;

  task automatic apply_during_update();
    logic [31:0] status;
    logic [15:0] words [12];
    int level [4];
    int inferred [4];
    int current [4];
    int first;
    int last;
    int count_before;
    int completed;
    int changes;
    int moved;
    int faults;
    note("checking software applies during the bank updates of measurements");
    watchdog_limit = $realtime + 150000.0;
    check_log_room(12000, "the apply check during bank updates");
    check_mode = CHECK_OFF;

    // Apply the identity bank, with identity taps at the entry of skew 0
    for (int tap = 0; tap < TAPS; tap++) begin
      apb_write(table_address(128, tap), tap == CENTER ? 32'h0000_4000 : 32'h0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      apb_write(bank_address(0, lane, FIELD_OFFSET), 32'h0);
      apb_write(bank_address(0, lane, FIELD_GAIN), {16'h0, GAIN_RESET});
      apb_write(bank_address(0, lane, FIELD_SKEW), 32'h0);
    end
    apb_write(ADDR_COMMAND, 32'h1);
    wait_loader_idle();

    // Measure one harmonic over one turn, and offsets over eight empty cycles with a shift of 3
    apb_write(ADDR_TURN_H, UPDATE_TURN);
    apb_write(ADDR_MEASURE, 32'h0040_0000);
    apb_write(harmonic_address(0, 0), 32'h1);
    apb_write(ADDR_STEP, 32'h0000_0322);
    apb_write(ADDR_EMPTY, 32'h0008_0004);
    level = '{61, -58, 63, -60};
    start_turn(UPDATE_TURN, 4, 8, level);
    wait_cycles(3 * UPDATE_TURN);
    apb_read(ADDR_MEAS_STATUS, status);
    count_before = int'(status[15:0]);

    // Calibrate with applies written back to back
    first = cycle;
    apb_write(ADDR_CTRL, 32'h2);
    for (int apply = 0; apply < UPDATE_APPLIES; apply++) begin
      apb_write(ADDR_COMMAND, 32'h1);
    end
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);
    completed = int'(status[15:0]) - count_before;
    wait_cycles(3 * UPDATE_TURN + LATENCY);
    last = cycle - LATENCY - 2;
    read_banks(0, words);

    // Follow the offsets on the stream
    changes = 0;
    faults = 0;
    for (int input_cycle = first; input_cycle <= last; input_cycle++) begin
      moved = 0;
      for (int lane = 0; lane < 4; lane++) begin
        inferred[lane] = 16 * int'($signed(input_log[input_cycle][12 * lane +: 12]))
                         - int'($signed(out_log[input_cycle + LATENCY][16 * lane +: 16]));
        if (input_cycle > first && inferred[lane] != current[lane]) begin
          moved++;
        end
      end
      if (moved > 0 && faults < 8) begin
        if (!input_log[input_cycle][48]) begin
          fail($sformatf("input cycle %0d: offsets %0d %0d %0d %0d after %0d %0d %0d %0d, away from a marker",
                         input_cycle, inferred[0], inferred[1], inferred[2], inferred[3], current[0], current[1],
                         current[2], current[3]));
          faults++;
        end
        else if (moved != 4) begin
          fail($sformatf("marker at input cycle %0d: offsets %0d %0d %0d %0d after %0d %0d %0d %0d, %0d of 4 lanes %s",
                         input_cycle, inferred[0], inferred[1], inferred[2], inferred[3], current[0], current[1],
                         current[2], current[3], moved, "moved, so the set is not a whole bank"));
          faults++;
        end
      end
      changes += moved > 0;
      current = inferred;
    end
    note($sformatf("%0d applies, %0d measurements completed, %0d sets switched in, last offsets %0d %0d %0d %0d",
                   UPDATE_APPLIES, completed, changes, current[0], current[1], current[2], current[3]));
    if (completed < 2 || changes < 2) begin
      fail($sformatf("%0d measurements completed and %0d sets switched in, expected 2 or more of each", completed,
                     changes));
    end
    if (changes > completed) begin
      fail($sformatf("%0d sets switched in for %0d completed measurements", changes, completed));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (current[lane] != int'($signed(words[3 * lane]))) begin
        fail($sformatf("lane %0d: the stream ends on offset %0d, the bank reads %0d", lane, current[lane],
                       $signed(words[3 * lane])));
      end
    end
  endtask

  // cal_enable cleared during a COMMAND.apply load beside a measurement
  // Trial d writes set d+1 to bank H while set d serves, starts a measurement, writes COMMAND.apply while the
  // measurement accumulates, and clears cal_enable d idle clk_apb cycles after that write completes, so that the clear
  // meets the load in a later cycle from trial to trial. Every output must be corrected with one whole set, set d+1
  // must serve from a marker after the load on, and the measurement must be counted as aborted.
  localparam int CLEAR_TURN = 1024;
  localparam int CLEAR_ENTRY = 64;
  localparam int CLEAR_DELAYS = 14;
  int clear_tap [8][8];

  task automatic apply_enable_clear();
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    bit done;
    int level [4];
    int first;
    int last;
    int marker;
    int count_before;
    int abort_before;
    int current;
    int mixed;
    int switched;
    int failed;
    logic [63:0] got;
    logic [63:0] expected [2];
    note("checking cal_enable cleared during a COMMAND.apply load beside a measurement");
    watchdog_limit = $realtime + 800000.0;
    check_log_room((CLEAR_DELAYS + 1) * 3 * CLEAR_TURN, "the enable clear check");
    check_mode = CHECK_OFF;
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);

    // Two groups of four table entries, which alternate from set to set, so that every tap changes
    for (int entry = 0; entry < 8; entry++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        clear_tap[entry][tap] = tap == CENTER ? random_range(10000, 18000) : random_range(-3000, 3000);
        apb_write(table_address(CLEAR_ENTRY + entry, tap), 32'(clear_tap[entry][tap]) & 32'hFFFF);
      end
    end

    // Measure one harmonic over one turn of 1024, with no empty range, so that the clear meets the accumulation
    apb_write(ADDR_TURN_H, CLEAR_TURN);
    apb_write(ADDR_MEASURE, 32'h0040_0000);
    apb_write(ADDR_EMPTY, 32'h0);
    level = '{310, -270, 190, -140};
    start_turn(CLEAR_TURN, 0, 0, level);
    write_clear_set(0);
    apb_write(ADDR_COMMAND, 32'h1);
    wait_clear_marker(marker);
    first = marker;

    failed = 0;
    for (int delay = 0; delay < CLEAR_DELAYS; delay++) begin
      write_clear_set(delay + 1);
      apb_read(ADDR_MEAS_STATUS, status);
      count_before = int'(status[15:0]);
      abort_before = int'(status[31:24]);

      // Start a measurement, apply the bank beside it, and clear cal_enable after the chosen idle cycles
      apb_write(ADDR_CTRL, 32'h2);
      wait_cycles(60 + 17 * delay);
      apb_write(ADDR_COMMAND, 32'h1);
      if (delay > 0) begin
        wait_apb_cycles(delay);
      end
      apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b1, read_data, error, done);
      if (!done || error !== 1'b0) begin
        fail($sformatf("trial %0d: CTRL write after %0d idle cycles: done %b, PSLVERR %b", delay, delay, done, error));
      end
      wait_estimator_idle(status);
      if (int'(status[15:0]) != count_before || int'(status[31:24]) != (abort_before + 1) % 256) begin
        fail($sformatf("trial %0d: %0d measurements completed and %0d aborted, expected one aborted (MEAS_STATUS %s)",
                       delay, int'(status[15:0]) - count_before, int'(status[31:24]) - abort_before,
                       $sformatf("0x%08h", status)));
      end
      wait_clear_marker(marker);
      last = marker + 15;

      // Follow the outputs: set delay until a marker, then set delay + 1, each whole
      current = 0;
      mixed = 0;
      switched = -1;
      for (int input_cycle = first; input_cycle <= last; input_cycle++) begin
        got = out_log[input_cycle + LATENCY][63:0];
        expected[0] = set_output(delay, input_cycle);
        expected[1] = set_output(delay + 1, input_cycle);
        if (got === expected[current]) begin
          continue;
        end
        if (current == 0 && got === expected[1] && input_log[input_cycle][48] && mixed == 0) begin
          current = 1;
          switched = input_cycle;
          continue;
        end
        if (mixed < 2) begin
          fail($sformatf("trial %0d, input cycle %0d%s: got %s, where set %0d gives %s and set %0d %s", delay,
                         input_cycle, input_log[input_cycle][48] ? " (marker)" : "", output_text(got), delay + current,
                         output_text(expected[current]), delay + 1 - current, output_text(expected[1 - current])));
        end
        mixed++;
      end
      if (mixed > 0) begin
        fail($sformatf("trial %0d: %0d outputs from input cycle %0d to %0d are not corrected with one whole set", delay,
                       mixed, first, last));
      end
      else if (current != 1) begin
        fail($sformatf("trial %0d: the written bank (set %0d) did not serve after the marker at input cycle %0d, %s",
                       delay, delay + 1, marker, "so the apply was lost"));
      end
      else begin
        note($sformatf("trial %0d, cal_enable cleared %0d idle clk_apb cycles after COMMAND.apply: set %0d from %s",
                       delay, delay, delay + 1, $sformatf("input cycle %0d", switched)));
      end

      // After a failure, apply the bank again, so that the next trial starts from one whole set
      first = marker;
      if (mixed > 0 || current != 1) begin
        failed++;
        apb_write(ADDR_COMMAND, 32'h1);
        wait_clear_marker(marker);
        first = marker;
      end
    end
    note($sformatf("%0d of %0d trials with cal_enable cleared during a load failed", failed, CLEAR_DELAYS));
  endtask

  // The four partitions' outputs of one cycle as signed numbers
  function automatic string output_text(logic [63:0] word);
    return $sformatf("[%0d %0d %0d %0d]", $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]),
                     $signed(word[63:48]));
  endfunction

  // Write a random bank to band H whose lanes select the table entries of the set's group
  task automatic write_clear_set(int set);
    int entry;
    for (int lane = 0; lane < 4; lane++) begin
      entry = 4 * (set % 2) + lane;
      set_offset[set % 4][lane] = random_range(-1200, 1200);
      set_gain[set % 4][lane] = random_range(12000, 20000);
      for (int tap = 0; tap < TAPS; tap++) begin
        set_tap[set % 4][lane][tap] = clear_tap[entry][tap];
      end
      apb_write(bank_address(0, lane, FIELD_OFFSET), 32'(set_offset[set % 4][lane]) & 32'hFFFF);
      apb_write(bank_address(0, lane, FIELD_GAIN), 32'(set_gain[set % 4][lane]));
      apb_write(bank_address(0, lane, FIELD_SKEW), 32'((CLEAR_ENTRY + entry - 128) * 256) & 32'hFFFF);
    end
  endtask

  // Wait until the loader is idle and a marker has followed, and until its output is out
  task automatic wait_clear_marker(output int marker);
    wait_loader_idle();
    wait_turn_phase(1);
    marker = cycle;
    while (marker > 0 && !input_log[marker][48]) begin
      marker--;
    end
    wait_cycles(LATENCY + 16);
  endtask

  // Band switch during the bank update of a measurement
  // A first measurement from a fixed phase of the turn gives the cycles up to its count as the bench sees it. Each
  // trial repeats it and writes CTRL.band a chosen number of cycles before that count, which puts the switch in the
  // bank update or the load that follows it. A measurement that is still counted as completed must leave its whole
  // update in the bank.
  localparam int SWITCH_TURN = 48;
  localparam int SWITCH_PHASE = 20;
  localparam int SWITCH_LEADS [3] = '{75, 110, 145};

  task automatic band_switch_update();
    logic [31:0] status;
    logic [15:0] written [12];
    logic [15:0] zeroed [12];
    logic [15:0] words [12];
    int level [4];
    int start;
    int duration;
    int count_before;
    int abort_before;
    int aborted;
    note("checking band switches during the bank update of a measurement");
    watchdog_limit = $realtime + 300000.0;
    apb_write(ADDR_CTRL, 32'h1);
    wait_estimator_idle(status);

    // Set both bands to 48 cycles a turn with one harmonic and eight empty cycles, from an ADC with no offset
    for (int tap = 0; tap < TAPS; tap++) begin
      apb_write(table_address(128, tap), tap == CENTER ? 32'h0000_4000 : 32'h0);
    end
    apb_write(ADDR_TURN_H, SWITCH_TURN);
    apb_write(ADDR_TURN_L, SWITCH_TURN);
    apb_write(harmonic_address(0, 0), 32'h2);
    apb_write(harmonic_address(1, 0), 32'h2);
    apb_write(ADDR_MEASURE, 32'h0040_0000);
    apb_write(ADDR_STEP, 32'h0000_0022);
    apb_write(ADDR_EMPTY, 32'h0008_0008);
    level = '{0, 0, 0, 0};
    start_turn(SWITCH_TURN, 8, 8, level);
    switch_band(0, 32'h0);
    written = '{16'hFDCF, 16'h4000, 16'h0000, 16'hFD17, 16'h4000, 16'h0000, 16'hFD60, 16'h4000, 16'h0000,
                16'hFD7E, 16'h4000, 16'h0000};
    zeroed = '{16'h0000, 16'h4000, 16'h0000, 16'h0000, 16'h4000, 16'h0000, 16'h0000, 16'h4000, 16'h0000,
               16'h0000, 16'h4000, 16'h0000};

    // Time one measurement, which clears every offset
    write_switch_bank(written);
    apb_read(ADDR_MEAS_STATUS, status);
    count_before = int'(status[15:0]);
    wait_turn_phase(SWITCH_PHASE);
    start = cycle;
    apb_write(ADDR_CTRL, 32'h2);
    while (int'(status[15:0]) == count_before && cycle - start < 20000) begin
      apb_read(ADDR_MEAS_STATUS, status);
    end
    duration = cycle - start;
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);
    if (int'(status[15:0]) == count_before) begin
      fail("the measurement before the band switches did not complete within 20000 cycles");
      finish_run();
    end
    note($sformatf("one measurement counted %0d cycles after the CTRL write", duration));
    expect_banks(0, zeroed, "H bank after a measurement with no ADC offset");

    // Switch to band L shortly before the count, then back
    aborted = 0;
    foreach (SWITCH_LEADS[trial]) begin
      write_switch_bank(written);
      apb_read(ADDR_MEAS_STATUS, status);
      count_before = int'(status[15:0]);
      abort_before = int'(status[31:24]);
      wait_turn_phase(SWITCH_PHASE);
      start = cycle;
      apb_write(ADDR_CTRL, 32'h2);
      wait_cycles(duration - SWITCH_LEADS[trial]);
      switch_band(1, 32'h3);
      apb_read(ADDR_MEAS_STATUS, status);
      note($sformatf("CTRL.band = L written %0d cycles before the count: MEAS_STATUS 0x%08h", SWITCH_LEADS[trial],
                     status));
      if (int'(status[15:0]) == count_before && int'(status[31:24]) == abort_before + 1) begin
        aborted++;
        apb_write(ADDR_CTRL, 32'h1);
        wait_estimator_idle(status);
        expect_banks(0, written, $sformatf("H bank after a measurement aborted by a band switch %0d cycles %s",
                                           SWITCH_LEADS[trial], "before the count"));
      end
      else if (int'(status[15:0]) == count_before + 1) begin
        note("the measurement was counted as completed, so the H bank must hold its whole update");
        apb_write(ADDR_CTRL, 32'h1);
        wait_estimator_idle(status);
        expect_banks(0, zeroed, "H bank after a measurement completed before a band switch");
      end
      else begin
        fail($sformatf("band switch %0d cycles before the count: %0d measurements completed and %0d aborted, %s",
                       SWITCH_LEADS[trial], int'(status[15:0]) - count_before, int'(status[31:24]) - abort_before,
                       "expected one of them"));
      end
      switch_band(0, 32'h0);
    end
    if (aborted == 0) begin
      fail($sformatf("none of %0d band switches met a measurement before its count", $size(SWITCH_LEADS)));
    end
  endtask

  // Write the H bank and apply it
  task automatic write_switch_bank(logic [15:0] words [12]);
    for (int lane = 0; lane < 4; lane++) begin
      for (int field = 0; field < 3; field++) begin
        apb_write(bank_address(0, lane, field), {16'h0, words[3 * lane + field]});
      end
    end
    apb_write(ADDR_COMMAND, 32'h1);
    wait_loader_idle();
  endtask

  // Harmonic count lowered during a measurement
  // The count is lowered from 3 to 0 once the bin of the first harmonic is written, while the second is swept. The
  // cycles from the CTRL write to that bin cover the clear, the accumulation and one harmonic, so four times as many
  // bound the rest of a measurement of four harmonics. Entries 0 to 4 of the list are loaded, so a sweep past entry 3
  // leaves a non-zero bin in slot 4, which the measurement cleared at its start.
  localparam int COUNT_TURN = 64;

  task automatic harmonic_count_lowered();
    logic [31:0] status;
    logic [31:0] bin;
    int level [4];
    int start;
    int first_harmonic;
    int written_at;
    int count_before;
    int reads;
    note("checking MEASURE.count lowered during a measurement");
    watchdog_limit = $realtime + 300000.0;
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);

    // Ask for four harmonics over one turn
    apb_write(ADDR_TURN_H, COUNT_TURN);
    apb_write(ADDR_EMPTY, 32'h0);
    apb_write(ADDR_MEASURE, 32'h0040_0300);
    for (int entry = 0; entry < 5; entry++) begin
      apb_write(harmonic_address(0, entry), 32'(entry + 1));
    end
    level = '{0, 0, 0, 0};
    start_turn(COUNT_TURN, 0, 0, level);
    wait_cycles(2 * COUNT_TURN);
    apb_read(ADDR_MEAS_STATUS, status);
    count_before = int'(status[15:0]);

    // Start, and wait for the clear and then the first harmonic's bin of lane 3
    start = cycle;
    apb_write(ADDR_CTRL, 32'h2);
    bin = 32'hFFFF_FFFF;
    while (bin != '0 && cycle - start < 4000) begin
      apb_read(bin_address(0, 3, 0), bin);
    end
    if (bin != '0) begin
      fail("the first harmonic's bin of lane 3 was not cleared within 4000 cycles of the CTRL write");
      finish_run();
    end
    while (bin == '0 && cycle - start < 40000) begin
      apb_read(bin_address(0, 3, 0), bin);
    end
    first_harmonic = cycle - start;
    if (bin == '0) begin
      fail("the first harmonic's bin of lane 3 was not written within 40000 cycles of the CTRL write");
      finish_run();
    end

    // Lower the count, then watch the count and the bins of slot 4
    apb_write(ADDR_MEASURE, 32'h0040_0000);
    written_at = cycle;
    note($sformatf("MEASURE.count lowered to 0, %0d cycles after the CTRL write and the first harmonic's bin",
                   first_harmonic));
    bin = '0;
    reads = 0;
    apb_read(ADDR_MEAS_STATUS, status);
    while (int'(status[15:0]) == count_before && bin == '0 && cycle - written_at < 4 * first_harmonic) begin
      apb_read(bin_address(4, reads % 4, reads / 4 % 2), bin);
      apb_read(ADDR_MEAS_STATUS, status);
      reads++;
    end
    note($sformatf("MEAS_STATUS 0x%08h %0d cycles after MEASURE.count was lowered", status, cycle - written_at));
    if (bin != '0) begin
      fail($sformatf("list entry 4 was swept after MEASURE.count was lowered from 3 to 0: bin slot 4 lane %0d %s %s",
                     (reads - 1) % 4, (reads - 1) / 4 % 2 ? "im" : "re", $sformatf("reads 0x%08h", bin)));
    end
    else if (int'(status[15:0]) == count_before) begin
      fail($sformatf("the measurement did not end within %0d cycles of MEASURE.count being lowered", 4 * first_harmonic));
    end
    apb_write(ADDR_CTRL, 32'h0);
    wait_estimator_idle(status);
  endtask

  // Run selection

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    apb_trace = $test$plusargs("apb_trace");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    end
    #1.0;
    note("start");
    case (test_name)
      "workload": run_workload();
      "band_switch": run_band_switch();
      "converge_gain": run_converge_gain();
      "converge_bunches": run_converge_bunches();
      "converge_train": run_converge_train();
      "unbalanced": run_unbalanced();
      "apply_step": run_apply_step();
      "impulse": run_impulse();
      "band_abort": run_band_abort();
      "apb_reset": run_apb_reset();
      "smp_reset": run_smp_reset();
      "resets_registers": run_resets_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
