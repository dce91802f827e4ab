// Solver multiplier checks

module tic_multiplier_check #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int MULTIPLIER_WIDTH = 22,
  parameter int PRODUCT_WIDTH = 38
) (
  input logic                          clock,
  input logic                          reset_n,
  input logic                          start,
  input logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input logic                          done,
  input logic [PRODUCT_WIDTH-1:0]      product
);

  localparam int FULL_WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH;

  logic [FULL_WIDTH-1:0] expected;

  // Note the exact product of each registered request
  always @(posedge clock) begin
    if (reset_n && start) begin
      expected <= FULL_WIDTH'(multiplicand) * FULL_WIDTH'(multiplier);
    end
  end

  // Check the product's range and value when it is done
  always @(posedge clock) begin
    if (reset_n && done) begin
      if (expected >> PRODUCT_WIDTH != '0) begin
        $error("%m: product %0d needs more than %0d bits", expected, PRODUCT_WIDTH);
      end
      if (FULL_WIDTH'(product) != expected) begin
        $error("%m: product reads %0d, expected %0d", product, expected);
      end
    end
  end

endmodule

bind tic_multiplier tic_multiplier_check #(
  .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
  .MULTIPLIER_WIDTH   (MULTIPLIER_WIDTH),
  .PRODUCT_WIDTH      ($bits(product))
) u_product_check (
  .clock        (clk),
  .reset_n      (rst_n),
  .start        (start_q),
  .multiplicand (multiplicand_in),
  .multiplier   (multiplier_in),
  .done         (done),
  .product      (product)
);
