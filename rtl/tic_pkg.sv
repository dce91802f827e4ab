// Thuban-TIC package

package tic_pkg;

  // Sizing
  parameter int TAPS = 3;
  parameter int CENTER = (TAPS - 1) / 2;

  // Scan chains
  parameter int CHANNEL_CHAINS = 6;
  parameter int TOP_CHAINS = 6;
  parameter int SCAN_CHAINS = TOP_CHAINS + 4 * CHANNEL_CHAINS;

  // Partition configuration addresses
  localparam logic [4:0] CFG_OFFSET = 5'd0;
  localparam logic [4:0] CFG_GAIN = 5'd4;
  localparam logic [4:0] CFG_TAP = 5'd8;
  localparam logic [4:0] CFG_BUCKETS = 5'd16;
  localparam logic [4:0] CFG_TURNS = 5'd17;
  localparam logic [4:0] CFG_EMPTY_FIRST = 5'd18;
  localparam logic [4:0] CFG_EMPTY_COUNT = 5'd19;

  // Partition commands
  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_APPLY_MARKER = 3'd1;
  localparam logic [2:0] CMD_APPLY_NOW = 3'd2;
  localparam logic [2:0] CMD_ACCUMULATE = 3'd3;
  localparam logic [2:0] CMD_SWEEP = 3'd4;
  localparam logic [2:0] CMD_SWEEP_EMPTY = 3'd5;
  localparam logic [2:0] CMD_ABORT = 3'd6;

  // Identity coefficients
  localparam logic [15:0] GAIN_UNITY = 16'h4000;
  localparam logic [15:0] TAP_UNITY = 16'h4000;

endpackage
