// Record correlator

module tic_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sweep_start,
  input  logic        sweep_empty,
  input  logic [23:0] sweep_step,
  input  logic        abort_request,
  input  logic [10:0] buckets,
  input  logic [4:0]  turns_log2,
  input  logic [9:0]  empty_first,
  input  logic [10:0] empty_count,
  input  logic [31:0] read_data_even,
  input  logic [31:0] read_data_odd,
  output logic        sweep_read,
  output logic [9:0]  sweep_bucket,
  output logic        sweep_finishing,
  output logic        bin_valid,
  output logic [31:0] bin_re,
  output logic [31:0] bin_im
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    SHIFT,
    ROUND,
    LOAD
  } state_t;

  state_t             state;
  logic               gated_clk;
  logic               clock_enable;
  logic [23:0]        step;
  logic [23:0]        phase;
  logic [10:0]        remaining;
  logic [5:0]         shift_count;
  logic [10:0]        count;
  logic [11:0]        empty_end;
  logic               range_valid;
  logic [1:0]         slot;
  logic               issue;
  logic [6:0]         track;
  logic [9:0]         index;
  logic               bank;
  logic [8:0]         table_address;
  logic [15:0]        table_value;
  logic signed [15:0] quarter_low;
  logic signed [15:0] quarter_high;
  logic [31:0]        factors;
  logic signed [31:0] record_word;
  logic signed [8:0]  factor;
  logic signed [39:0] product;
  logic signed [47:0] partial;
  logic               partial_valid;
  logic               partial_imaginary;
  logic signed [57:0] accumulator_re;
  logic signed [57:0] accumulator_im;

  // Stop the clock outside sweeps
  assign clock_enable = sweep_start || (state != IDLE) || bin_valid;

  tic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Check the sweep range
  assign count = sweep_empty ? empty_count : buckets;
  assign empty_end = {2'd0, empty_first} + {1'b0, empty_count};
  assign range_valid = (count != 11'd0) && (!sweep_empty || (empty_end <= {1'b0, buckets}));

  // Step through the record, one bucket every four cycles
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 24'd0;
      phase <= 24'd0;
      remaining <= 11'd0;
      sweep_bucket <= 10'd0;
      shift_count <= 6'd0;
      slot <= 2'd0;
    end else if (abort_request) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_start) begin
            state <= range_valid ? RUN : ROUND;
            step <= sweep_empty ? 24'd0 : sweep_step;
            phase <= 24'd0;
            remaining <= count;
            sweep_bucket <= sweep_empty ? empty_first : 10'd0;
            shift_count <= 6'(turns_log2) + 6'(ceil_log2(count)) + 6'd6;
            slot <= 2'd0;
          end
        end
        RUN: begin
          slot <= slot + 2'd1;
          if (slot == 2'd3) begin
            phase <= phase + step;
            sweep_bucket <= sweep_bucket + 10'd1;
            remaining <= remaining - 11'd1;
            if (remaining == 11'd1) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          slot <= slot + 2'd1;
          if ((track == 7'd0) && !partial_valid) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          shift_count <= shift_count - 6'd1;
          if (shift_count == 6'd1) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= LOAD;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign issue = (state == RUN) && (slot == 2'd0);
  assign sweep_read = issue;
  assign sweep_finishing = (state == LOAD);

  // Track buckets in flight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= 7'd0;
    end else if (abort_request || sweep_start) begin
      track <= 7'd0;
    end else begin
      track <= {track[5:0], issue};
    end
  end

  // Hold table index and bank for the bucket
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 10'd0;
      bank <= 1'b0;
    end else if (issue) begin
      index <= phase[23:14];
      bank <= sweep_bucket[0];
    end
  end

  // Look up both quarter-wave values through one table
  assign table_address = slot[1] ? (9'd256 - {1'b0, index[7:0]}) : {1'b0, index[7:0]};

  tic_sine_table u_table (
    .address (table_address),
    .value   (table_value)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_low <= '0;
      quarter_high <= '0;
    end else if (slot == 2'd1) begin
      quarter_low <= signed'(table_value);
    end else if (slot == 2'd2) begin
      quarter_high <= signed'(table_value);
    end
  end

  // Rotate by quadrant, negate the sine and take the record word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      factors <= 32'd0;
      record_word <= '0;
    end else if (slot == 2'd3) begin
      case (index[9:8])
        2'd0: factors <= {-quarter_low, quarter_high};
        2'd1: factors <= {-quarter_high, -quarter_low};
        2'd2: factors <= {quarter_low, -quarter_high};
        default: factors <= {quarter_high, quarter_low};
      endcase
      record_word <= signed'(bank ? read_data_odd : read_data_even);
    end else begin
      factors <= factors >> 8;
    end
  end

  // Multiply by one factor byte per cycle, low bytes unsigned
  assign factor = signed'({slot[0] && factors[7], factors[7:0]});
  assign product = record_word * factor;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_valid <= 1'b0;
      partial_imaginary <= 1'b0;
    end else begin
      partial <= slot[0] ? (48'(product) <<< 8) : 48'(product);
      partial_valid <= |track[6:3];
      partial_imaginary <= slot[1];
    end
  end

  // Clear, accumulate, then shift right one place per cycle and round
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (sweep_start) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (partial_valid) begin
      if (partial_imaginary) begin
        accumulator_im <= accumulator_im + 58'(partial);
      end else begin
        accumulator_re <= accumulator_re + 58'(partial);
      end
    end else if (state == SHIFT) begin
      accumulator_re <= accumulator_re >>> 1;
      accumulator_im <= accumulator_im >>> 1;
    end else if (state == ROUND) begin
      accumulator_re <= (accumulator_re + 58'sd1) >>> 1;
      accumulator_im <= (accumulator_im + 58'sd1) >>> 1;
    end
  end

  // Saturate and hold the result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_re <= 32'd0;
      bin_im <= 32'd0;
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= (state == LOAD) && !abort_request;
      if ((state == LOAD) && !abort_request) begin
        bin_re <= saturate(accumulator_re);
        bin_im <= saturate(accumulator_im);
      end
    end
  end

  function automatic logic [3:0] ceil_log2(logic [10:0] value);
    logic [10:0] last;
    last = value - 11'd1;
    ceil_log2 = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (last[i]) begin
        ceil_log2 = 4'(i + 1);
      end
    end
  endfunction

  function automatic logic [31:0] saturate(logic signed [57:0] value);
    if (value > 58'sd2147483647) begin
      saturate = 32'h7fffffff;
    end else if (value < -58'sd2147483648) begin
      saturate = 32'h80000000;
    end else begin
      saturate = value[31:0];
    end
  endfunction

endmodule
