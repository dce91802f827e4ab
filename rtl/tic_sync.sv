// Two-flop synchronizer

module tic_sync #(
  parameter bit FALLING = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_last;

  // Sample on the selected clock edge
  if (FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_first <= 1'b0;
        stage_last <= 1'b0;
      end else begin
        stage_first <= d;
        stage_last <= stage_first;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_first <= 1'b0;
        stage_last <= 1'b0;
      end else begin
        stage_first <= d;
        stage_last <= stage_first;
      end
    end
  end

  assign q = stage_last;

endmodule
