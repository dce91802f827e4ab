// Static scan clock mux

module tic_scan_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // Keep one kit mux on the clock path, so the constraints can hold its select
  sg13g2_mux2_1 u_mux (
    .A0(clk_func),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
