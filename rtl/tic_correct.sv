// Offset and gain correction

module tic_correct
  import tic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAPS-1:0][11:0] window,
  input  logic                  window_marker,
  input  logic [TAPS-1:0][15:0] offset,
  input  logic [TAPS-1:0][15:0] gain,
  output logic [TAPS-1:0][15:0] corrected,
  output logic                  corrected_marker
);

  logic signed [16:0] difference [TAPS];
  logic signed [24:0] product_low [TAPS];
  logic signed [24:0] product_high [TAPS];
  logic               difference_marker;
  logic               product_marker;

  // Subtract offset from the scaled sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        difference[t] <= '0;
      end
      difference_marker <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        difference[t] <= signed'({window[t][11], window[t], 4'd0}) - signed'({offset[t][15], offset[t]});
      end
      difference_marker <= window_marker;
    end
  end

  // Multiply by both gain bytes, rounding constant in the low product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product_low[t] <= '0;
        product_high[t] <= '0;
      end
      product_marker <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product_low[t] <= difference[t] * signed'({1'b0, gain[t][7:0]}) + 25'sd8192;
        product_high[t] <= difference[t] * signed'({1'b0, gain[t][15:8]});
      end
      product_marker <= difference_marker;
    end
  end

  // Combine, shift and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
      corrected_marker <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        corrected[t] <= saturate(product_low[t], product_high[t]);
      end
      corrected_marker <= product_marker;
    end
  end

  function automatic logic [15:0] saturate(logic signed [24:0] low, logic signed [24:0] high);
    logic signed [18:0] shifted;
    shifted = 19'((33'(low) + (33'(high) <<< 8)) >>> 14);
    if (shifted > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

endmodule
