// Output registers

module tic_output (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [63:0] cor_data,
  input  logic        cor_marker,
  output logic [63:0] out_data,
  output logic        out_marker,
  output logic        out_clk
);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_data <= '0;
      out_marker <= 1'b0;
    end else begin
      out_data <= cor_data;
      out_marker <= cor_marker;
    end
  end

  // Forward the sample clock beside the data, so the receiver captures on the phase that launched it
  sg13g2_buf_4 u_clock_out (
    .A(clk_smp),
    .X(out_clk)
  );

endmodule
