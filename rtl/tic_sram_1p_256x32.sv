// Single-port SRAM, 256 x 32

module tic_sram_1p_256x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  input  logic [31:0]   write_mask,
  output logic [31:0]   read_data
);

  logic [31:0] macro_data;

  // Tie delay select high and keep the test port inactive
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
