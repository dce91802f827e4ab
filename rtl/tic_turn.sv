// Turn counter

module tic_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker,
  input  logic [10:0] buckets,
  output logic [9:0]  bucket,
  output logic        turn_start,
  output logic        marker_early,
  output logic        marker_missing
);

  logic locked;
  logic turn_end;

  assign turn_end = {1'b0, bucket} >= buckets - 11'd1;

  // Count buckets and check the marker against the turn length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket <= 10'd0;
      locked <= 1'b0;
      turn_start <= 1'b0;
      marker_early <= 1'b0;
      marker_missing <= 1'b0;
    end else if (marker) begin
      bucket <= 10'd0;
      locked <= 1'b1;
      turn_start <= 1'b1;
      marker_early <= locked && !turn_end;
      marker_missing <= 1'b0;
    end else begin
      bucket <= turn_end ? 10'd0 : bucket + 10'd1;
      turn_start <= 1'b0;
      marker_early <= 1'b0;
      marker_missing <= locked && turn_end;
    end
  end

endmodule
