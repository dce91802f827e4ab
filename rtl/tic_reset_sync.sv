// Reset synchronizer

module tic_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_hold_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_last;

  // Clear the first stage from the pin at once
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first <= 1'b0;
    end else begin
      stage_first <= 1'b1;
    end
  end

  // Assert on the next edge, release after two
  // Only rst_hold_n clears this stage at once. It is held low while the clock may stop, so that such a reset still
  // reaches the logic with no edge to carry it.
  always_ff @(posedge clk or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      stage_last <= 1'b0;
    end else begin
      stage_last <= stage_first;
    end
  end

  // Pass the pin through in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage_last;

endmodule
