// Fractional-delay FIR

module tic_fir
  import tic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAPS-1:0][15:0] corrected,
  input  logic                  corrected_marker,
  input  logic [TAPS-1:0][15:0] tap,
  output logic [15:0]           cor_data,
  output logic                  cor_marker
);

  logic signed [23:0] partial_low [TAPS];
  logic signed [23:0] partial_high [TAPS];
  logic signed [31:0] product [TAPS];
  logic signed [20:0] sum;
  logic signed [34:0] sum_next;
  logic               partial_marker;
  logic               product_marker;
  logic               sum_marker;

  // Multiply by both tap bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        partial_low[t] <= '0;
        partial_high[t] <= '0;
      end
      partial_marker <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        partial_low[t] <= signed'(corrected[t]) * signed'({1'b0, tap[t][7:0]});
        partial_high[t] <= signed'(corrected[t]) * signed'(tap[t][15:8]);
      end
      partial_marker <= corrected_marker;
    end
  end

  // Combine partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= '0;
      end
      product_marker <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= 32'(partial_low[t]) + (32'(partial_high[t]) <<< 8);
      end
      product_marker <= partial_marker;
    end
  end

  // Add products with the rounding constant, keep the integer part
  always_comb begin
    sum_next = 35'sd8192;
    for (int t = 0; t < TAPS; t++) begin
      sum_next = sum_next + 35'(product[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_marker <= 1'b0;
    end else begin
      sum <= 21'(sum_next >>> 14);
      sum_marker <= product_marker;
    end
  end

  // Shift, saturate and drive the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_data <= 16'd0;
      cor_marker <= 1'b0;
    end else begin
      cor_data <= saturate(sum);
      cor_marker <= sum_marker;
    end
  end

  function automatic logic [15:0] saturate(logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -21'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
