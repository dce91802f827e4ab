// Glitch-free clock mux

module tic_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic select,
  output logic clk_out
);

  logic rst_a_retimed_n;
  logic rst_b_retimed_n;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;

  // Retime each reset onto its clock's falling edge
  // An enable cleared while its clock is high would cut a clock pulse short, so a reset reaches the enable flops only
  // on a falling edge. These flops have no reset of their own and settle on the first falling edge.
  always_ff @(negedge clk_a) begin
    rst_a_retimed_n <= rst_a_n;
  end

  always_ff @(negedge clk_b) begin
    rst_b_retimed_n <= rst_b_n;
  end

  // Request a source only once the other is off
  assign request_a = !select && !enable_b;
  assign request_b = select && !enable_a;

  // Switch each enable while its clock is low
  tic_sync #(
    .FALLING(1'b1)
  ) u_sync_a (
    .clk(clk_a),
    .rst_n(rst_a_retimed_n),
    .d(request_a),
    .q(enable_a)
  );

  tic_sync #(
    .FALLING(1'b1)
  ) u_sync_b (
    .clk(clk_b),
    .rst_n(rst_b_retimed_n),
    .d(request_b),
    .q(enable_b)
  );

  // Gate and combine
  sg13g2_and2_1 u_gate_a (
    .A(clk_a),
    .B(enable_a),
    .X(gated_a)
  );

  sg13g2_and2_1 u_gate_b (
    .A(clk_b),
    .B(enable_b),
    .X(gated_b)
  );

  sg13g2_or2_1 u_combine (
    .A(gated_a),
    .B(gated_b),
    .X(clk_out)
  );

endmodule
