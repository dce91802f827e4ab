// Serial restoring divider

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

  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     running;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH:0]   difference;

  // Trial subtraction
  assign partial = {remainder, quotient[NUMERATOR_WIDTH-1]};
  assign difference = partial - {1'b0, divisor_q};

  // Shift numerator out and quotient in, one bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder <= '0;
      quotient <= '0;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        divisor_q <= divisor;
        remainder <= '0;
        quotient <= numerator;
        count <= COUNT_WIDTH'(NUMERATOR_WIDTH - 1);
        running <= 1'b1;
      end else if (running) begin
        if (difference[DIVISOR_WIDTH]) begin
          remainder <= partial[DIVISOR_WIDTH-1:0];
          quotient <= {quotient[NUMERATOR_WIDTH-2:0], 1'b0};
        end else begin
          remainder <= difference[DIVISOR_WIDTH-1:0];
          quotient <= {quotient[NUMERATOR_WIDTH-2:0], 1'b1};
        end
        count <= count - 1'b1;
        if (count == '0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
