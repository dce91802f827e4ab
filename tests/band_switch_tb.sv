// Band switch bench for the routed top

`timescale 1ns / 100fs

// Phases of one clock
// A phase counts once both of its edges fall after the start. It is labelled with the band whose enable was the only
// one high when it ended, or as a switch when it ended within 60 ns of a change on either enable pin.
module band_switch_phases #(
  parameter string NAME = "clock",
  parameter longint SHORTEST = 42015
) (
  input logic clock,
  input logic active,
  input logic [1:0] enables
);

  localparam int REPORT_LIMIT = 8;

  longint last_edge = -1;
  longint shortest [3][2];
  int counts [3];
  int short_count = 0;
  real select_change = -1000.0;

  initial begin
    for (int label = 0; label < 3; label++) begin
      counts[label] = 0;
      shortest[label][0] = 0;
      shortest[label][1] = 0;
    end
  end

  function automatic string label_name(int label);
    string name;
    name = "switch";
    if (label < 2) begin
      name = label == 0 ? "H" : "L";
    end
    return name;
  endfunction

  function automatic string level_name(int level);
    string name;
    name = "low";
    if (level == 1) begin
      name = "high";
    end
    return name;
  endfunction

  // Print a time given in steps of 100 fs
  function automatic string steps_ns(longint steps);
    string text;
    text = "none";
    if (steps > 0) begin
      text = $sformatf("%0d.%04d", steps / 10000, steps % 10000);
    end
    return text;
  endfunction

  always @(enables) begin
    select_change = $realtime;
  end

  // Record the phase that this edge ends
  always @(clock) begin
    longint now;
    longint length;
    int label;
    int level;
    now = longint'($realtime * 10000.0);
    if (active && last_edge >= 0 && (clock === 1'b0 || clock === 1'b1)) begin
      length = now - last_edge;
      level = clock === 1'b0 ? 1 : 0;
      if ($realtime - select_change < 60.0) begin
        label = 2;
      end
      else begin
        label = enables == 2'b01 ? 0 : enables == 2'b10 ? 1 : 2;
      end
      counts[label]++;
      if (shortest[label][level] == 0 || length < shortest[label][level]) begin
        shortest[label][level] = length;
      end
      if (length < SHORTEST) begin
        if (short_count < REPORT_LIMIT) begin
          $display("PHASE SHORT %s %s %s ns ending at %s ns (%s)", NAME, level_name(level), steps_ns(length),
                   steps_ns(now), label_name(label));
        end
        short_count++;
      end
    end
    last_edge = active && (clock === 1'b0 || clock === 1'b1) ? now : -1;
  end

  final begin
    for (int label = 0; label < 3; label++) begin
      $display("PHASES %s %s high %s low %s count %0d", NAME, label_name(label),
               steps_ns(shortest[label][1]), steps_ns(shortest[label][0]), counts[label]);
    end
    $display("PHASES %s short %0d", NAME, short_count);
  end

endmodule

module band_switch_tb;

  import tic_pkg::*;
  import tic_tb_pkg::*;

  localparam int LATENCY = 11;
  localparam int SETTLE = 64;
  localparam int RING = 256;
  localparam int LINES = 4096;
  localparam int REPORT_LIMIT = 20;
  localparam real PERIOD_APB = 20.0;

  // APB drive time after a clk_apb edge
  // The APB ports are constrained from the mean clock arrival inside the top, with 0 to 9 ns of input delay, so the
  // bench drives them 5 ns after the edge at the pin, which is inside that window for any tree up to 5 ns long.
  localparam real APB_DRIVE = 5.0;

  // Clocks at exactly half their period high
  logic clk_adc_h = 1'b0;
  logic clk_adc_l = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #5.0;
    forever begin
      clk_adc_h = 1'b1;
      #4.2015;
      clk_adc_h = 1'b0;
      #4.2015;
    end
  end

  initial begin
    #7.301;
    forever begin
      clk_adc_l = 1'b1;
      #5.6785;
      clk_adc_l = 1'b0;
      #5.6785;
    end
  end

  always #(PERIOD_APB / 2.0) clk_apb = !clk_apb;
  always #20.0 clk_scan = !clk_scan;

  // Ports
  logic rst_smp_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic [47:0] adc_data = '0;
  logic adc_marker = 1'b0;
  wire [63:0] out_data;
  wire out_marker;
  wire out_clk;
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

  // Enable pins of the band mux's gating cells
  wire enable_h = dut.\u_band_mux/u_gate_a .B;
  wire enable_l = dut.\u_band_mux/u_gate_b .B;

  // Phases at the band mux output and at every partition's clock pin
  logic measuring = 1'b0;

  always @(posedge rst_smp_n) begin
    measuring <= 1'b1;
  end

  band_switch_phases #(.NAME("band_mux")) u_band_mux_phases (
    .clock(dut.\u_band_mux/u_combine .X),
    .active(measuring),
    .enables({enable_l, enable_h})
  );

  band_switch_phases #(.NAME("u_channel0/clk_smp")) u_channel0_phases (
    .clock(dut.u_channel0.clk_smp),
    .active(measuring),
    .enables({enable_l, enable_h})
  );

  band_switch_phases #(.NAME("u_channel1/clk_smp")) u_channel1_phases (
    .clock(dut.u_channel1.clk_smp),
    .active(measuring),
    .enables({enable_l, enable_h})
  );

  band_switch_phases #(.NAME("u_channel2/clk_smp")) u_channel2_phases (
    .clock(dut.u_channel2.clk_smp),
    .active(measuring),
    .enables({enable_l, enable_h})
  );

  band_switch_phases #(.NAME("u_channel3/clk_smp")) u_channel3_phases (
    .clock(dut.u_channel3.clk_smp),
    .active(measuring),
    .enables({enable_l, enable_h})
  );

  // Reporting
  int error_count = 0;
  int report_count = 0;
  bit finished = 1'b0;

  task automatic note(string message);
    $display("[%0.3f ns] band_switch: %s", $realtime, message);
  endtask

  task automatic fail(string message);
    error_count++;
    if (report_count < REPORT_LIMIT) begin
      $display("[%0.3f ns] band_switch: ERROR %s", $realtime, message);
    end
    report_count++;
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    note($sformatf("finished with %0d errors", error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #40000.0;
    fail("watchdog expired at 40 us");
    finish_run();
  end

  // Case vectors
  logic [51:0] input_0 [LINES];
  logic [51:0] input_1 [LINES];
  logic [67:0] expect_0 [LINES];
  logic [67:0] expect_1 [LINES];
  logic [47:0] apb_0 [LINES];
  logic [47:0] apb_1 [LINES];
  logic [32:0] params_0 [256];
  logic [32:0] params_1 [256];
  int input_length [2];
  int expect_length [2];
  int apb_length [2];

  function automatic logic [51:0] input_word(int slot, int line);
    return slot == 0 ? input_0[line] : input_1[line];
  endfunction

  function automatic logic [67:0] expect_word(int slot, int line);
    return slot == 0 ? expect_0[line] : expect_1[line];
  endfunction

  function automatic logic [47:0] apb_line(int slot, int line);
    return slot == 0 ? apb_0[line] : apb_1[line];
  endfunction

  function automatic int param(int slot, int index);
    logic [32:0] value;
    value = slot == 0 ? params_0[index] : params_1[index];
    return int'(value[31:0]);
  endfunction

  // Count the lines of a vector file that hold data
  function automatic int data_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    count = 0;
    if (handle == 0) begin
      return 0;
    end
    while ($fgets(line, handle)) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // Read a case's vectors and count their lines
  task automatic load_case(int slot, string name);
    string folder;
    logic [51:0] word;
    logic [67:0] expected;
    folder = {"tests/cases/", name, "/"};
    for (int line = 0; line < LINES; line++) begin
      if (slot == 0) begin
        input_0[line] = '1;
        expect_0[line] = '1;
        apb_0[line] = '1;
      end
      else begin
        input_1[line] = '1;
        expect_1[line] = '1;
        apb_1[line] = '1;
      end
    end
    if (slot == 0) begin
      $readmemh({folder, "input.hex"}, input_0, 0, data_lines({folder, "input.hex"}) - 1);
      $readmemh({folder, "expect.hex"}, expect_0, 0, data_lines({folder, "expect.hex"}) - 1);
      $readmemh({folder, "apb.hex"}, apb_0, 0, data_lines({folder, "apb.hex"}) - 1);
      $readmemh({folder, "params.hex"}, params_0, 0, data_lines({folder, "params.hex"}) - 1);
    end
    else begin
      $readmemh({folder, "input.hex"}, input_1, 0, data_lines({folder, "input.hex"}) - 1);
      $readmemh({folder, "expect.hex"}, expect_1, 0, data_lines({folder, "expect.hex"}) - 1);
      $readmemh({folder, "apb.hex"}, apb_1, 0, data_lines({folder, "apb.hex"}) - 1);
      $readmemh({folder, "params.hex"}, params_1, 0, data_lines({folder, "params.hex"}) - 1);
    end
    input_length[slot] = 0;
    word = input_word(slot, 0);
    while (input_length[slot] < LINES - 1 && word[51:49] == 3'b000) begin
      input_length[slot]++;
      word = input_word(slot, input_length[slot]);
    end
    expect_length[slot] = 0;
    expected = expect_word(slot, 0);
    while (expect_length[slot] < LINES - 1 && expected[67:65] == 3'b000) begin
      expect_length[slot]++;
      expected = expect_word(slot, expect_length[slot]);
    end
    apb_length[slot] = 0;
    while (apb_length[slot] < LINES - 1 && apb_line(slot, apb_length[slot]) != '1) begin
      apb_length[slot]++;
    end
    note($sformatf("case %s: %0d input, %0d expect, %0d apb lines", name, input_length[slot], expect_length[slot],
                   apb_length[slot]));
    if (input_length[slot] < 1000 || expect_length[slot] != input_length[slot] || apb_length[slot] == 0) begin
      fail($sformatf("case %s is incomplete", name));
      finish_run();
    end
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    bit done;
    done = 1'b0;
    read_data = '0;
    @(posedge clk_apb);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waited = 0;
    while (!done && waited < 4000) begin
      #(PERIOD_APB - APB_DRIVE - 1.0);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        done = 1'b1;
        if (apb_pslverr !== 1'b0) begin
          fail($sformatf("APB %s of 0x%04h: PSLVERR %b", write ? "write" : "read", address, apb_pslverr));
        end
      end
      waited++;
      @(posedge clk_apb);
      #(APB_DRIVE);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    if (!done) begin
      fail($sformatf("APB access to 0x%04h got no PREADY in 4000 cycles", address));
      finish_run();
    end
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // Sample stream
  // Every rising edge of an ADC clock whose enable pin is high at the band mux is a clk_smp edge. One nanosecond
  // after it the bench drives the ADC word of this cycle and samples the output, which on the routed top still
  // holds what the edge before launched. An output that changes within that nanosecond is an error.
  int cycle = 0;
  int band = 0;
  real edge_time = 0.0;
  real output_change = 0.0;
  int source_slot = -1;
  int source_position = 0;
  int follow_slot [2];
  int follow_position [2];
  logic [64:0] ring_value [RING];
  int ring_cycle [RING];
  int change_count = 0;
  int change_cycle = -1;
  int settle_last = -1;
  int compared = 0;
  int mismatched = 0;

  initial begin
    for (int slot = 0; slot < RING; slot++) begin
      ring_cycle[slot] = -1;
    end
    follow_slot[0] = -1;
    follow_slot[1] = -1;
  end

  always @(out_data or out_marker) begin
    output_change = $realtime;
  end

  always @(posedge clk_adc_h) begin
    if (enable_h === 1'b1) begin
      smp_edge(0);
    end
  end

  always @(posedge clk_adc_l) begin
    if (enable_l === 1'b1) begin
      smp_edge(1);
    end
  end

  task automatic smp_edge(int source);
    edge_time = $realtime;
    #1.0;
    cycle++;
    if (source != band) begin
      band_changed(source);
    end
    check_output();
    drive_input();
  endtask

  // Move the stream to the new band's case
  task automatic band_changed(int source);
    band = source;
    change_count++;
    change_cycle = cycle;
    settle_last = -1;
    for (int slot = 0; slot < RING; slot++) begin
      ring_cycle[slot] = -1;
    end
    if (follow_slot[source] >= 0) begin
      source_slot = follow_slot[source];
      source_position = follow_position[source];
    end
    note($sformatf("first clk_smp edge from clk_adc_%s at %0.3f ns (cycle %0d)", source == 0 ? "h" : "l",
                   edge_time, cycle));
  endtask

  // Compare the output that the previous edge launched
  task automatic check_output();
    logic [64:0] sample;
    int launch;
    int input_cycle;
    int slot;
    sample = {out_marker, out_data};
    if (output_change > edge_time) begin
      fail($sformatf("output changed at %0.3f ns, within 1 ns of the clk_smp edge at %0.3f ns", output_change,
                     edge_time));
    end
    launch = cycle - 1;
    input_cycle = launch - LATENCY;
    if (input_cycle < 0) begin
      return;
    end
    slot = input_cycle % RING;
    if (ring_cycle[slot] != input_cycle) begin
      return;
    end
    compared++;
    if (sample === ring_value[slot]) begin
      return;
    end
    if (change_cycle >= 0 && launch < change_cycle + SETTLE) begin
      settle_last = launch;
      return;
    end
    mismatched++;
    fail($sformatf("cycle %0d (input cycle %0d): expected %h marker %b, got %h marker %b", launch, input_cycle,
                   ring_value[slot][63:0], ring_value[slot][64], sample[63:0], sample[64]));
  endtask

  // Drive this cycle's ADC word and keep its expected output
  task automatic drive_input();
    logic [51:0] word;
    logic [67:0] expected;
    int slot;
    word = '0;
    slot = cycle % RING;
    ring_cycle[slot] = -1;
    if (source_slot >= 0 && source_position < input_length[source_slot]) begin
      word = input_word(source_slot, source_position);
      expected = expect_word(source_slot, source_position);
      ring_value[slot] = expected[64:0];
      ring_cycle[slot] = cycle;
      source_position++;
    end
    adc_data = word[47:0];
    adc_marker = word[48];
  endtask

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_band_change(int previous);
    real start;
    start = $realtime;
    while (change_count == previous && $realtime - start < 5000.0) begin
      #10.0;
    end
    if (change_count == previous) begin
      fail("clk_smp did not change its source within 5 us of the CTRL write");
      finish_run();
    end
  endtask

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
      finish_run();
    end
  endtask

  // Replay a case's APB writes
  task automatic program_case(int slot, bit skip_ctrl);
    logic [47:0] line;
    for (int index = 0; index < apb_length[slot]; index++) begin
      line = apb_line(slot, index);
      if (!(skip_ctrl && line[47:32] == ADDR_CTRL)) begin
        apb_write(line[47:32], line[31:0]);
      end
    end
    wait_loader_idle();
  endtask

  task automatic report_settle(string label);
    if (settle_last < 0) begin
      note($sformatf("band %s: every output after the switch matched", label));
    end
    else begin
      note($sformatf("band %s: last mismatch %0d cycles after the first edge of the new clock", label,
                     settle_last - change_cycle));
    end
  endtask

  task automatic check_band(int expected, string label);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[1] !== expected[0] || stat_band !== expected[0]) begin
      fail($sformatf("STATUS 0x%08h, stat_band %b after the switch to %s", status, stat_band, label));
    end
  endtask

  // Run
  initial begin
    logic [31:0] data;
    real start;
    int previous;
    load_case(0, "workload_h");
    load_case(1, "workload_l");

    // Reset
    #1.0;
    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    #300.0;
    rst_apb_n = 1'b1;
    rst_smp_n = 1'b1;
    note("resets released");
    repeat (4) @(posedge clk_apb);
    start = $realtime;
    data = 32'h1;
    while (data[0] && $realtime - start < 2000.0) begin
      apb_read(ADDR_STATUS, data);
    end
    if (data[0]) begin
      fail("STATUS.smp_reset still set 2 us after reset release");
    end
    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", data));
      finish_run();
    end

    // Program both bands and stream band H
    program_case(1, 1'b1);
    program_case(0, 1'b0);
    note("programmed both cases");
    source_position = 0;
    source_slot = 0;
    wait_cycles(300);
    note($sformatf("band H: %0d outputs compared, %0d mismatches", compared, mismatched));
    if (compared < 250) begin
      fail($sformatf("only %0d outputs compared in band H", compared));
    end

    // Switch to L with data running
    follow_slot[1] = 1;
    follow_position[1] = param(1, 6);
    follow_slot[0] = 0;
    follow_position[0] = param(0, 6);
    previous = change_count;
    note("writing CTRL.band = L");
    apb_write(ADDR_CTRL, 32'h1);
    wait_band_change(previous);
    compared = 0;
    mismatched = 0;
    wait_cycles(470);
    report_settle("L");
    note($sformatf("band L: %0d outputs compared, %0d mismatches", compared, mismatched));
    if (compared < 450) begin
      fail($sformatf("only %0d outputs compared in band L", compared));
    end
    check_band(1, "L");

    // Back to H
    previous = change_count;
    note("writing CTRL.band = H");
    apb_write(ADDR_CTRL, 32'h0);
    wait_band_change(previous);
    compared = 0;
    mismatched = 0;
    wait_cycles(370);
    report_settle("H");
    note($sformatf("band H: %0d outputs compared, %0d mismatches", compared, mismatched));
    if (compared < 350) begin
      fail($sformatf("only %0d outputs compared back in band H", compared));
    end
    check_band(0, "H");
    finish_run();
  end

endmodule
