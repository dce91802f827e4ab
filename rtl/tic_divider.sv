// Serial non-restoring divider

module tic_divider #(
  parameter int NUMERATOR_WIDTH = 53,
  parameter int DIVISOR_WIDTH = 36,
  parameter int COUNT_WIDTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic                       done,
  output logic [NUMERATOR_WIDTH-1:0] quotient
);

  localparam int REMAINDER_WIDTH = DIVISOR_WIDTH + 1;
  localparam int LOW_WIDTH = REMAINDER_WIDTH * 2 / 5;
  localparam int HIGH_WIDTH = REMAINDER_WIDTH - LOW_WIDTH;
  localparam int GROUP_WIDTH = 4;

  logic                       start_q;
  logic [NUMERATOR_WIDTH-1:0] numerator_in;
  logic [DIVISOR_WIDTH-1:0]   divisor_in;
  logic [DIVISOR_WIDTH-1:0]   divisor_q;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [COUNT_WIDTH-1:0]     count;
  logic                       running;
  logic                       leading;
  logic                       high_half;
  logic [LOW_WIDTH-1:0]       low_sum;
  logic                       low_carry;
  logic [HIGH_WIDTH-1:0]      high_operand;
  logic                       skip;
  logic                       skip_group;
  logic [COUNT_WIDTH-1:0]     bits_taken;
  logic                       subtract;
  logic [REMAINDER_WIDTH-1:0] partial;
  logic [REMAINDER_WIDTH-1:0] operand;
  logic [LOW_WIDTH:0]         low_next;
  logic [HIGH_WIDTH-1:0]      high_next;

  // Register the request at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      numerator_in <= '0;
      divisor_in <= '0;
    end else begin
      start_q <= start;
      numerator_in <= numerator;
      divisor_in <= divisor;
    end
  end

  // Pass leading zero numerator bits in one cycle, four at a time while there are enough
  assign skip = leading && !quotient[NUMERATOR_WIDTH-1];
  assign skip_group = skip && (quotient[NUMERATOR_WIDTH-1 -: GROUP_WIDTH] == '0)
                   && (count >= COUNT_WIDTH'(GROUP_WIDTH - 1));
  assign bits_taken = skip_group ? COUNT_WIDTH'(GROUP_WIDTH) : COUNT_WIDTH'(1);

  // Subtract the divisor from a positive remainder, add it back to a negative one
  assign subtract = !remainder[REMAINDER_WIDTH-1];
  assign partial = {remainder[REMAINDER_WIDTH-2:0], quotient[NUMERATOR_WIDTH-1]};
  assign operand = subtract ? ~{1'b0, divisor_q} : {1'b0, divisor_q};

  // Add the low part in one cycle and the high part with its carry and registered operand in the next
  // The low part is the narrower one because its operand select sits in the same cycle.
  assign low_next = {1'b0, partial[LOW_WIDTH-1:0]} + {1'b0, operand[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(subtract);
  assign high_next = partial[REMAINDER_WIDTH-1:LOW_WIDTH] + high_operand + HIGH_WIDTH'(low_carry);

  // Shift numerator out and quotient in, one bit every two cycles
  // Leading zero numerator bits need no subtraction: with a zero remainder and a nonzero divisor their quotient
  // bits are 0 and the remainder stays zero. A zero divisor takes the full sequence.
  // Suppress the done of an operation in flight when a new one is requested, so no stale done follows the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder <= '0;
      quotient <= '0;
      count <= '0;
      running <= 1'b0;
      leading <= 1'b0;
      high_half <= 1'b0;
      low_sum <= '0;
      low_carry <= 1'b0;
      high_operand <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start_q) begin
        divisor_q <= divisor_in;
        remainder <= '0;
        quotient <= numerator_in;
        count <= COUNT_WIDTH'(NUMERATOR_WIDTH - 1);
        running <= 1'b1;
        leading <= (divisor_in != '0);
        high_half <= 1'b0;
      end else if (running) begin
        if (skip_group) begin
          quotient <= {quotient[NUMERATOR_WIDTH-GROUP_WIDTH-1:0], GROUP_WIDTH'(0)};
        end else if (skip) begin
          quotient <= {quotient[NUMERATOR_WIDTH-2:0], 1'b0};
        end else if (!high_half) begin
          leading <= 1'b0;
          high_half <= 1'b1;
          low_sum <= low_next[LOW_WIDTH-1:0];
          low_carry <= low_next[LOW_WIDTH];
          high_operand <= operand[REMAINDER_WIDTH-1:LOW_WIDTH];
        end else begin
          high_half <= 1'b0;
          remainder <= {high_next, low_sum};
          quotient <= {quotient[NUMERATOR_WIDTH-2:0], !high_next[HIGH_WIDTH-1]};
        end
        if (skip || high_half) begin
          count <= count - bits_taken;
          if (count == bits_taken - 1'b1) begin
            running <= 1'b0;
            done <= !start;
          end
        end
      end
    end
  end

endmodule
