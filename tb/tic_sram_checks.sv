// Single-port SRAM enable checks

module tic_sram_enable_check (
  input logic clock,
  input logic write_enable,
  input logic read_enable
);

  // Flag a cycle that asks the macro for a read and a write together
  always @(posedge clock) begin
    if (write_enable && read_enable) begin
      $error("%m: read and write enables asserted together at %0.3f ns", $realtime);
    end
  end

endmodule

// Check the macros themselves, which stay instances when the wrappers are flattened
bind RM_IHPSG13_1P_256x32_c2_bm_bist tic_sram_enable_check u_enable_check (
  .clock        (A_CLK),
  .write_enable (A_WEN),
  .read_enable  (A_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist tic_sram_enable_check u_enable_check (
  .clock        (A_CLK),
  .write_enable (A_WEN),
  .read_enable  (A_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist tic_sram_enable_check u_enable_check (
  .clock        (A_CLK),
  .write_enable (A_WEN),
  .read_enable  (A_REN)
);
