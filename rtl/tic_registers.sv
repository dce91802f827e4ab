// Sample clock register file

module tic_registers (
  input  logic        clk_smp,
  input  logic        rst_apb_n,
  input  logic        rst_smp_n,
  input  logic        rst_both_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        band,
  output logic        cal_enable,
  output logic        fill_balanced,
  output logic [10:0] turns_h,
  output logic [10:0] turns_l,
  output logic [10:0] turns_active,
  output logic [4:0]  turn_log2,
  output logic [5:0]  harmonic_last,
  output logic [7:0]  threshold,
  output logic [3:0]  shift_gain,
  output logic [3:0]  shift_skew,
  output logic [3:0]  shift_offset,
  output logic [9:0]  empty_first,
  output logic [10:0] empty_count,
  output logic        apply_request,
  output logic        est_request,
  output logic        est_write,
  output logic [15:0] est_addr,
  output logic [31:0] est_wdata,
  output logic [3:0]  est_strb,
  input  logic        est_done,
  input  logic [31:0] est_rdata,
  input  logic        busy,
  input  logic        loader_busy,
  input  logic        marker_error,
  input  logic [15:0] measure_count,
  input  logic [7:0]  abort_count,
  input  logic        marker_early,
  input  logic        marker_missing,
  output logic        status_busy,
  output logic        status_marker_error
);

  localparam logic [15:0] ADDRESS_CTRL = 16'h0100;
  localparam logic [15:0] ADDRESS_TURN_H = 16'h0104;
  localparam logic [15:0] ADDRESS_TURN_L = 16'h0108;
  localparam logic [15:0] ADDRESS_MEASURE = 16'h010C;
  localparam logic [15:0] ADDRESS_STEP = 16'h0110;
  localparam logic [15:0] ADDRESS_EMPTY = 16'h0114;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0118;
  localparam logic [15:0] ADDRESS_MEAS_STATUS = 16'h011C;
  localparam logic [15:0] ADDRESS_HARMONIC = 16'h1000;
  localparam logic [15:0] ADDRESS_BANKS = 16'h0200;
  localparam logic [15:0] ADDRESS_TABLE = 16'h8000;
  localparam logic [15:0] ADDRESS_BINS = 16'hA000;

  localparam logic [10:0] TURN_MIN = 11'd16;
  localparam logic [10:0] TURN_MAX = 11'd1024;
  localparam logic [4:0]  TURN_LOG2_MAX = 5'd16;

  logic        access_rst_n;
  logic [10:0] merged_turns_h;
  logic [10:0] merged_turns_l;
  logic [9:0]  merged_empty_first;
  logic [10:0] merged_empty_count;
  logic        select_ctrl;
  logic        select_turn_h;
  logic        select_turn_l;
  logic        select_measure;
  logic        select_step;
  logic        select_empty;
  logic        select_command;
  logic        select_meas_status;
  logic        select_harmonic;
  logic        select_banks;
  logic        select_table;
  logic        select_bins;
  logic        select_forward;
  logic        local_write;
  logic [31:0] local_rdata;
  logic        local_pending;
  logic        forward_pending;
  logic        forward_issued;
  logic        forward_issue;
  logic        outstanding;
  logic        marker_error_flag;

  // Clamp a turn length write
  function automatic logic [10:0] clamp_turn(input logic [10:0] value);
    if (value < TURN_MIN) begin
      return TURN_MIN;
    end
    if (value > TURN_MAX) begin
      return TURN_MAX;
    end
    return value;
  endfunction

  // Decode the request address
  assign select_ctrl = req_addr[15:2] == ADDRESS_CTRL[15:2];
  assign select_turn_h = req_addr[15:2] == ADDRESS_TURN_H[15:2];
  assign select_turn_l = req_addr[15:2] == ADDRESS_TURN_L[15:2];
  assign select_measure = req_addr[15:2] == ADDRESS_MEASURE[15:2];
  assign select_step = req_addr[15:2] == ADDRESS_STEP[15:2];
  assign select_empty = req_addr[15:2] == ADDRESS_EMPTY[15:2];
  assign select_command = req_addr[15:2] == ADDRESS_COMMAND[15:2];
  assign select_meas_status = req_addr[15:2] == ADDRESS_MEAS_STATUS[15:2];
  assign select_harmonic = req_addr[15:9] == ADDRESS_HARMONIC[15:9];
  assign select_banks = req_addr[15:8] == ADDRESS_BANKS[15:8];
  assign select_table = req_addr[15:13] == ADDRESS_TABLE[15:13];
  assign select_bins = req_addr[15:11] == ADDRESS_BINS[15:11];
  assign select_forward = select_harmonic || select_banks || select_table || select_bins;
  assign local_write = req_valid && req_write;

  // Merge written bytes of fields that span two bytes
  assign merged_turns_h = {req_strb[1] ? req_wdata[10:8] : turns_h[10:8],
                           req_strb[0] ? req_wdata[7:0] : turns_h[7:0]};
  assign merged_turns_l = {req_strb[1] ? req_wdata[10:8] : turns_l[10:8],
                           req_strb[0] ? req_wdata[7:0] : turns_l[7:0]};
  assign merged_empty_first = {req_strb[1] ? req_wdata[9:8] : empty_first[9:8],
                               req_strb[0] ? req_wdata[7:0] : empty_first[7:0]};
  assign merged_empty_count = {req_strb[3] ? req_wdata[26:24] : empty_count[10:8],
                               req_strb[2] ? req_wdata[23:16] : empty_count[7:0]};

  // Write band and turn lengths, cleared by both resets only
  always_ff @(posedge clk_smp or negedge rst_both_n) begin
    if (!rst_both_n) begin
      band <= 1'b0;
      turns_h <= TURN_MAX;
      turns_l <= TURN_MAX;
    end else if (local_write) begin
      if (select_ctrl && req_strb[0]) begin
        band <= req_wdata[0];
      end
      if (select_turn_h) begin
        turns_h <= clamp_turn(merged_turns_h);
      end
      if (select_turn_l) begin
        turns_l <= clamp_turn(merged_turns_l);
      end
    end
  end

  // Select the turn length of the active band
  always_ff @(posedge clk_smp or negedge rst_both_n) begin
    if (!rst_both_n) begin
      turns_active <= TURN_MAX;
    end else begin
      turns_active <= band ? turns_l : turns_h;
    end
  end

  // Write the measurement settings
  always_ff @(posedge clk_smp or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      cal_enable <= 1'b0;
      fill_balanced <= 1'b0;
      turn_log2 <= '0;
      harmonic_last <= '0;
      threshold <= 8'd64;
      shift_gain <= 4'd2;
      shift_skew <= 4'd2;
      shift_offset <= 4'd2;
      empty_first <= '0;
      empty_count <= '0;
    end else if (local_write) begin
      if (select_ctrl && req_strb[0]) begin
        cal_enable <= req_wdata[1];
        fill_balanced <= req_wdata[2];
      end
      if (select_measure && req_strb[0]) begin
        turn_log2 <= req_wdata[4:0] > TURN_LOG2_MAX ? TURN_LOG2_MAX : req_wdata[4:0];
      end
      if (select_measure && req_strb[1]) begin
        harmonic_last <= req_wdata[13:8];
      end
      if (select_measure && req_strb[2]) begin
        threshold <= req_wdata[23:16];
      end
      if (select_step && req_strb[0]) begin
        shift_gain <= req_wdata[3:0];
        shift_skew <= req_wdata[7:4];
      end
      if (select_step && req_strb[1]) begin
        shift_offset <= req_wdata[11:8];
      end
      if (select_empty) begin
        empty_first <= merged_empty_first;
        empty_count <= merged_empty_count;
      end
    end
  end

  // Pulse the apply request
  always_ff @(posedge clk_smp or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apply_request <= 1'b0;
    end else begin
      apply_request <= local_write && select_command && req_strb[0] && req_wdata[0];
    end
  end

  // Keep the marker fault flag until written with one
  always_ff @(posedge clk_smp or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      marker_error_flag <= 1'b0;
    end else if (marker_early || marker_missing || marker_error) begin
      marker_error_flag <= 1'b1;
    end else if (local_write && select_meas_status && req_strb[2] && req_wdata[17]) begin
      marker_error_flag <= 1'b0;
    end
  end

  // Register the status flags for the APB side
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= busy;
    end
  end

  assign status_marker_error = marker_error_flag;

  // Select local read data
  always_comb begin
    local_rdata = '0;
    if (!req_write) begin
      if (select_ctrl) begin
        local_rdata = {29'b0, fill_balanced, cal_enable, band};
      end
      if (select_turn_h) begin
        local_rdata = {21'b0, turns_h};
      end
      if (select_turn_l) begin
        local_rdata = {21'b0, turns_l};
      end
      if (select_measure) begin
        local_rdata = {8'b0, threshold, 2'b0, harmonic_last, 3'b0, turn_log2};
      end
      if (select_step) begin
        local_rdata = {20'b0, shift_offset, shift_skew, shift_gain};
      end
      if (select_empty) begin
        local_rdata = {5'b0, empty_count, 6'b0, empty_first};
      end
      if (select_meas_status) begin
        local_rdata = {abort_count, 5'b0, loader_busy, marker_error_flag, busy, measure_count};
      end
    end
  end

  // Clear the access sequence on either reset
  assign access_rst_n = rst_apb_n && rst_smp_n;

  // Issue a forwarded access once the estimator is free
  assign forward_issue = forward_pending && !forward_issued && !outstanding;

  // Answer local accesses and sequence forwarded ones
  // A local read answers one cycle after the request. The bridge holds the request fields until the answer.
  always_ff @(posedge clk_smp or negedge access_rst_n) begin
    if (!access_rst_n) begin
      local_pending <= 1'b0;
      forward_pending <= 1'b0;
      forward_issued <= 1'b0;
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      local_pending <= 1'b0;
      if (req_valid && select_forward) begin
        forward_pending <= 1'b1;
      end else if (req_valid) begin
        local_pending <= 1'b1;
      end
      if (local_pending) begin
        resp_valid <= 1'b1;
        resp_rdata <= local_rdata;
      end
      if (forward_issue) begin
        forward_issued <= 1'b1;
      end
      if (forward_issued && est_done) begin
        forward_pending <= 1'b0;
        forward_issued <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= est_rdata;
      end
    end
  end

  // Track the estimator access on rst_smp_n only
  // An access that the estimator still holds after an APB reset is waited for and its answer dropped, so a later access
  // never takes a stale est_done as its own.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      outstanding <= 1'b0;
      est_request <= 1'b0;
      est_write <= 1'b0;
      est_addr <= '0;
      est_wdata <= '0;
      est_strb <= '0;
    end else begin
      est_request <= forward_issue;
      if (forward_issue) begin
        outstanding <= 1'b1;
        est_write <= req_write;
        est_addr <= req_addr;
        est_wdata <= req_wdata;
        est_strb <= req_strb;
      end else if (est_done) begin
        outstanding <= 1'b0;
      end
    end
  end

endmodule
