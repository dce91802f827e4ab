// Partition coefficients and configuration

module tic_coefficients
  import tic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lane,
  input  logic                  config_write,
  input  logic [4:0]            config_address,
  input  logic [15:0]           config_data,
  input  logic [2:0]            command,
  input  logic                  next_marker,
  output logic [TAPS-1:0][15:0] offset,
  output logic [TAPS-1:0][15:0] gain,
  output logic [TAPS-1:0][15:0] tap,
  output logic                  apply_busy,
  output logic [10:0]           buckets,
  output logic [4:0]            turns_log2,
  output logic [9:0]            empty_first,
  output logic [10:0]           empty_count
);

  logic [3:0][15:0]     offset_shadow;
  logic [3:0][15:0]     gain_shadow;
  logic [TAPS-1:0][15:0] tap_shadow;
  logic [3:0][15:0]     gain_pending;
  logic [TAPS-1:0][15:0] tap_pending;
  logic                 armed_marker;
  logic                 armed_now;
  logic                 inject;
  logic [7:0]           apply_tag;
  logic [1:0]           tap_lane [TAPS];

  // Map each tap to the lane of its window sample
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_lane[t] = lane + 2'(t - CENTER + 4);
    end
  end

  // Write shadow set and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_shadow <= '0;
      gain_shadow <= {4{GAIN_UNITY}};
      for (int t = 0; t < TAPS; t++) begin
        tap_shadow[t] <= (t == CENTER) ? TAP_UNITY : 16'd0;
      end
      buckets <= 11'd1024;
      turns_log2 <= 5'd0;
      empty_first <= 10'd0;
      empty_count <= 11'd0;
    end else if (config_write) begin
      for (int l = 0; l < 4; l++) begin
        if (config_address == CFG_OFFSET + 5'(l)) begin
          offset_shadow[l] <= config_data[15:0];
        end
        if (config_address == CFG_GAIN + 5'(l)) begin
          gain_shadow[l] <= config_data[15:0];
        end
      end
      for (int t = 0; t < TAPS; t++) begin
        if (config_address == CFG_TAP + 5'(t)) begin
          tap_shadow[t] <= config_data[15:0];
        end
      end
      if (config_address == CFG_BUCKETS) begin
        buckets <= config_data[10:0];
      end
      if (config_address == CFG_TURNS) begin
        turns_log2 <= config_data[4:0];
      end
      if (config_address == CFG_EMPTY_FIRST) begin
        empty_first <= config_data[9:0];
      end
      if (config_address == CFG_EMPTY_COUNT) begin
        empty_count <= config_data[10:0];
      end
    end
  end

  // Hold a new apply until an earlier tag has loaded the pending set,
  // because the gains and taps of that tag are read from it two and
  // three cycles after injection.
  assign inject = !(apply_tag[0] || apply_tag[1]) && (armed_now || (armed_marker && next_marker));

  // Track apply commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_marker <= 1'b0;
      armed_now <= 1'b0;
    end else if (command == CMD_APPLY_MARKER) begin
      armed_marker <= 1'b1;
      armed_now <= 1'b0;
    end else if (command == CMD_APPLY_NOW) begin
      armed_marker <= 1'b0;
      armed_now <= 1'b1;
    end else if (inject) begin
      armed_marker <= 1'b0;
      armed_now <= 1'b0;
    end
  end

  // Move the apply tag along with the data from window to output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_tag <= 8'd0;
    end else begin
      apply_tag <= {apply_tag[6:0], inject};
    end
  end

  assign apply_busy = armed_marker || armed_now || (|apply_tag);

  // Take the pending set at injection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pending <= {4{GAIN_UNITY}};
      for (int t = 0; t < TAPS; t++) begin
        tap_pending[t] <= (t == CENTER) ? TAP_UNITY : 16'd0;
      end
    end else if (inject) begin
      gain_pending <= gain_shadow;
      tap_pending <= tap_shadow;
    end
  end

  // Switch offsets for the tagged window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (inject) begin
      for (int t = 0; t < TAPS; t++) begin
        offset[t] <= offset_shadow[tap_lane[t]];
      end
    end
  end

  // Switch gains one stage later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= {TAPS{GAIN_UNITY}};
    end else if (apply_tag[0]) begin
      for (int t = 0; t < TAPS; t++) begin
        gain[t] <= gain_pending[tap_lane[t]];
      end
    end
  end

  // Switch taps as the tagged sample leaves the corrector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        tap[t] <= (t == CENTER) ? TAP_UNITY : 16'd0;
      end
    end else if (apply_tag[2]) begin
      tap <= tap_pending;
    end
  end

endmodule
