// Partition input stage

module tic_channel_input
  import tic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            chan_id,
  input  logic [47:0]           smp_data,
  input  logic                  smp_marker,
  input  logic                  cfg_write,
  input  logic [4:0]            cfg_addr,
  input  logic [23:0]           cfg_data,
  input  logic [2:0]            cfg_command,
  output logic [1:0]            lane,
  output logic                  config_write,
  output logic [4:0]            config_address,
  output logic [23:0]           config_data,
  output logic [2:0]            command,
  output logic                  next_marker,
  output logic [TAPS-1:0][11:0] window,
  output logic                  window_marker
);

  logic [47:0] sample_next;
  logic [47:0] sample_current;
  logic [47:0] sample_previous;
  logic [11:0] row [12];

  // Register port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 2'd0;
      config_write <= 1'b0;
      config_address <= 5'd0;
      config_data <= 24'd0;
      command <= CMD_NONE;
      sample_next <= 48'd0;
      next_marker <= 1'b0;
    end else begin
      lane <= chan_id;
      config_write <= cfg_write;
      config_address <= cfg_addr;
      config_data <= cfg_data;
      command <= cfg_command;
      sample_next <= smp_data;
      next_marker <= smp_marker;
    end
  end

  // Delay raw samples by one and two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_current <= 48'd0;
      sample_previous <= 48'd0;
      window_marker <= 1'b0;
    end else begin
      sample_current <= sample_next;
      sample_previous <= sample_current;
      window_marker <= next_marker;
    end
  end

  // Order samples of cycles k-1, k and k+1
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row[l] = sample_previous[12*l +: 12];
      row[4 + l] = sample_current[12*l +: 12];
      row[8 + l] = sample_next[12*l +: 12];
    end
  end

  // Select the window of this lane
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      window[t] = row[4 + t - CENTER];
      for (int i = 1; i < 4; i++) begin
        if (lane == 2'(i)) begin
          window[t] = row[4 + i + t - CENTER];
        end
      end
    end
  end

endmodule
