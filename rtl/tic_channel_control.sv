// Accumulate and sweep control

module tic_channel_control
  import tic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  command,
  input  logic        apply_busy,
  input  logic [10:0] buckets,
  input  logic [4:0]  turns_log2,
  input  logic [9:0]  bucket,
  input  logic        turn_start,
  input  logic        marker_early,
  input  logic        marker_missing,
  input  logic        record_written,
  input  logic        sweep_finishing,
  output logic        abort_request,
  output logic        sample_accept,
  output logic        sample_first,
  output logic        sample_last,
  output logic        sweep_start,
  output logic        sweep_empty,
  output logic        bin_busy,
  output logic        bin_ready,
  output logic        bin_error
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    ACCUMULATE,
    FINISH,
    SWEEP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] turn;
  logic [15:0] turn_current;
  logic [16:0] turn_limit;
  logic        turn_last;
  logic        bucket_last;
  logic        fault;

  // Decode commands
  assign abort_request = (command == CMD_ABORT);
  assign sweep_empty = (command == CMD_SWEEP_EMPTY);
  assign sweep_start = (state == IDLE) && bin_ready && ((command == CMD_SWEEP) || sweep_empty);

  // Locate the sample in the measurement
  assign turn_current = (state == ARMED) ? 16'd0 : (turn_start ? turn + 16'd1 : turn);
  assign turn_limit = (17'd1 << turns_log2) - 17'd1;
  assign turn_last = ({1'b0, turn_current} == turn_limit);
  assign bucket_last = ({1'b0, bucket} == buckets - 11'd1);
  assign fault = marker_early || marker_missing;

  // Accept samples from the first free marker on
  always_comb begin
    sample_accept = 1'b0;
    if (!abort_request) begin
      if (state == ARMED) begin
        sample_accept = turn_start && !apply_busy;
      end else if (state == ACCUMULATE) begin
        sample_accept = !fault;
      end
    end
  end

  assign sample_first = (turn_current == 16'd0);
  assign sample_last = bucket_last && turn_last;

  // Sequence the partition
  always_comb begin
    state_next = state;
    if (abort_request) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command == CMD_ACCUMULATE) begin
            state_next = ARMED;
          end else if (sweep_start) begin
            state_next = SWEEP;
          end
        end
        ARMED: begin
          if (sample_accept) begin
            state_next = sample_last ? FINISH : ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (fault) begin
            state_next = IDLE;
          end else if (sample_last) begin
            state_next = FINISH;
          end
        end
        FINISH: begin
          if (record_written) begin
            state_next = IDLE;
          end
        end
        SWEEP: begin
          if (sweep_finishing) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      turn <= 16'd0;
      bin_busy <= 1'b0;
      bin_ready <= 1'b0;
      bin_error <= 1'b0;
    end else begin
      state <= state_next;
      bin_busy <= (state_next != IDLE);
      if (sample_accept) begin
        turn <= turn_current;
      end
      if (abort_request || ((state == IDLE) && (command == CMD_ACCUMULATE))) begin
        bin_ready <= 1'b0;
        bin_error <= 1'b0;
      end else if ((state == ACCUMULATE) && fault) begin
        bin_ready <= 1'b0;
        bin_error <= 1'b1;
      end else if ((state == FINISH) && record_written) begin
        bin_ready <= 1'b1;
      end
    end
  end

endmodule
