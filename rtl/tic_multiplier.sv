// Serial shift-add multiplier

module tic_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int MULTIPLIER_WIDTH = 22,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         start,
  input  logic [MULTIPLICAND_WIDTH-1:0]                multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                  multiplier,
  output logic                                         done,
  output logic [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_q;
  logic [COUNT_WIDTH-1:0]        count;
  logic                          running;
  logic [MULTIPLICAND_WIDTH:0]   sum;

  // Add the multiplicand when the next multiplier bit is set
  assign sum = {1'b0, product[MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:MULTIPLIER_WIDTH]}
             + (product[0] ? {1'b0, multiplicand_q} : '0);

  // Shift the product right one bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      product <= '0;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        multiplicand_q <= multiplicand;
        product <= {{MULTIPLICAND_WIDTH{1'b0}}, multiplier};
        count <= COUNT_WIDTH'(MULTIPLIER_WIDTH - 1);
        running <= 1'b1;
      end else if (running) begin
        product <= {sum, product[MULTIPLIER_WIDTH-1:1]};
        count <= count - 1'b1;
        if (count == '0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
