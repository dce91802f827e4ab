// Gain sum load check

module tic_gain_sum_check (
  input logic               clock,
  input logic               reset_n,
  input logic               update_read,
  input logic               update_sum,
  input logic               update_write,
  input logic signed [17:0] gain_sum,
  input logic [15:0]        lane_gain,
  input logic signed [15:0] gain_delta,
  input logic               gain_change
);

  logic               gain_loaded;
  logic signed [17:0] bank_term;
  logic signed [17:0] updated_term;

  // Start from the reset that clears gain_sum
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Note each pass through UPDATE_READ since that reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gain_loaded <= 1'b0;
    end else if (update_read) begin
      gain_loaded <= 1'b1;
    end
  end

  // Form the lane's bank gain and its update
  assign bank_term = {2'b0, lane_gain};
  assign updated_term = gain_change ? bank_term - 18'(gain_delta) : bank_term;

  // Check gain_sum in the states that read it
  // UPDATE_SUM reads gain_sum, and UPDATE_WRITE writes its clamp to held_gain and the bank. The bank, lane, band and
  // steps stay put from UPDATE_READ to UPDATE_WRITE, so the checks compare with them as they stand.
  always_comb begin
    if (reset_n && (update_sum || update_write)) begin
      assert (gain_loaded);
    end
    if (reset_n && update_sum) begin
      assert (gain_sum == bank_term);
    end
    if (reset_n && update_write) begin
      assert (gain_sum == updated_term);
    end
  end

  // Reach the write of an updated gain
  always_comb begin
    if (reset_n) begin
      cover (update_write && gain_loaded);
    end
  end

endmodule

bind tic_estimator tic_gain_sum_check u_gain_sum_check (
  .clock        (clk),
  .reset_n      (rst_edge_n),
  .update_read  (state == UPDATE_READ),
  .update_sum   (state == UPDATE_SUM),
  .update_write (state == UPDATE_WRITE),
  .gain_sum     (gain_sum),
  .lane_gain    (bank_gain[band_active][lane]),
  .gain_delta   (gain_delta),
  .gain_change  (gain_change)
);
