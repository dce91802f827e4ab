// Reset synchronizer

module tic_reset_sync #(
  parameter bit EDGE_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_hold_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_edge_n
);

  logic stage_first;
  logic stage_last;
  logic stage_edge;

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

  // Copy the last stage without rst_hold_n, where EDGE_COPY asks for it
  // The copy samples the last stage, so the first stage feeds one flip-flop alone and the copy follows the last stage's
  // resolved value, one edge later. It asserts on a clock edge under every reset, a reset of both included, so that a
  // register that it clears never changes between edges: the edge after the last stage's under a single pin, and the
  // first edge after rst_hold_n clears the last stage under a reset of both. It releases one edge after the last stage.
  // It has no asynchronous clear: it keeps its value while the clock is stopped and is defined from the first clock
  // edge after the last stage is. Without EDGE_COPY the output is tied high and unused. An alias of rst_out_n there
  // gave the netlist a buffer between two output ports, which stopped the placer's timing-driven rebuffering
  // (RSZ-2008).
  if (EDGE_COPY) begin : g_edge
    always_ff @(posedge clk) begin
      stage_edge <= stage_last;
    end

    assign rst_edge_n = test_mode ? rst_in_n : stage_edge;
  end else begin : g_no_edge
    assign stage_edge = 1'b1;
    assign rst_edge_n = 1'b1;
  end

endmodule
