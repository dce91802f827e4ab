// Clock gate checks

module tic_clock_gate_check (
  input logic clock,
  input logic enable,
  input logic gated_clock,
  input logic test_mode,
  input logic scan_en
);

  logic open = 1'b0;
  logic rose = 1'b0;
  int   phases = 0;

  always @(posedge gated_clock) begin
    rose = 1'b1;
  end

  // Compare each high phase with the gate's inputs in the low phase before it
  // Sample the inputs on the falling edge, because the enable changes on the rising edge that the gate samples.
  always @(negedge clock) begin
    if (phases >= 2) begin
      if (rose && !open) begin
        $error("%m: gated clock ran at %0.3f ns with the enable, test_mode and scan_en low", $realtime);
      end
      if (!rose && open) begin
        $error("%m: gated clock stopped at %0.3f ns with the enable, test_mode or scan_en high", $realtime);
      end
    end
    rose = 1'b0;
    open = enable || test_mode || scan_en;
    phases++;
  end

endmodule

// Take the test inputs from the bench's pins
bind sg13g2_slgcp_1 tic_clock_gate_check u_gate_check (
  .clock       (CLK),
  .enable      (GATE),
  .gated_clock (GCLK),
  .test_mode   ($root.tic_top_tb.test_mode),
  .scan_en     ($root.tic_top_tb.scan_en)
);
