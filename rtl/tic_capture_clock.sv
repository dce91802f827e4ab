// Capture register clock

module tic_capture_clock (
  input  logic clk,
  input  logic test_mode,
  output logic capture_clk
);

  // Invert the clock outside test mode
  sg13g2_xnor2_1 u_xnor (
    .A(clk),
    .B(test_mode),
    .Y(capture_clk)
  );

endmodule
