// Delay tap table

module tic_delay_table
  import tic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_hold,
  input  logic               load_read,
  input  logic [7:0]         load_entry,
  output logic [TAPS*16-1:0] load_taps,
  input  logic               access_request,
  input  logic               access_write,
  input  logic [7:0]         access_entry,
  input  logic [2:0]         access_tap,
  input  logic [15:0]        access_data,
  input  logic [1:0]         access_strb,
  output logic               access_done,
  output logic [15:0]        access_rdata
);

  localparam int LOW_WIDTH = 48;
  localparam int HIGH_WIDTH = (TAPS - 3) * 16;

  logic                     reset_copy_n;
  logic                     sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [15:0]              sram_data;
  logic [TAPS*16-1:0]       sram_mask;
  logic [TAPS*16-1:0]       sram_data_wide;
  logic                     pending;
  logic                     pending_write;
  logic [7:0]               pending_entry;
  logic [2:0]               pending_tap;
  logic [15:0]              pending_data;
  logic [1:0]               pending_strb;
  logic                     issue;
  logic [2:0]               read_pipe;
  logic [TAPS*16-1:0]       tap_mask;

  // Keep a registered copy of the reset for the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_copy_n <= 1'b0;
    end else begin
      reset_copy_n <= 1'b1;
    end
  end

  // Let a register access in only while the loader is away
  assign issue = pending && !load_hold && !load_read;

  // Place the byte strobes on the addressed tap
  always_comb begin
    tap_mask = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (pending_tap == 3'(t)) begin
        tap_mask[16*t+:16] = {{8{pending_strb[1]}}, {8{pending_strb[0]}}};
      end
    end
  end

  // Drive the macro inputs from flops without asynchronous reset
  always_ff @(posedge clk) begin
    if (!reset_copy_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_data <= '0;
      sram_mask <= '0;
    end else begin
      sram_enable <= load_read || issue;
      sram_write <= issue && pending_write;
      if (load_read) begin
        sram_address <= load_entry;
      end else if (issue) begin
        sram_address <= pending_entry;
        sram_data <= pending_data;
        sram_mask <= pending_write ? tap_mask : '0;
      end
    end
  end

  assign sram_data_wide = {TAPS{sram_data}};

  tic_sram_1p_256x48 u_table_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data_wide[LOW_WIDTH-1:0]),
    .write_mask (sram_mask[LOW_WIDTH-1:0]),
    .read_data  (load_taps[LOW_WIDTH-1:0])
  );

  // Place taps beyond the third in a second macro
  if (HIGH_WIDTH == 32) begin : g_high_32
    tic_sram_1p_256x32 u_table_high (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_data_wide[TAPS*16-1:LOW_WIDTH]),
      .write_mask (sram_mask[TAPS*16-1:LOW_WIDTH]),
      .read_data  (load_taps[TAPS*16-1:LOW_WIDTH])
    );
  end else if (HIGH_WIDTH == 64) begin : g_high_64
    tic_sram_1p_256x64 u_table_high (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_data_wide[TAPS*16-1:LOW_WIDTH]),
      .write_mask (sram_mask[TAPS*16-1:LOW_WIDTH]),
      .read_data  (load_taps[TAPS*16-1:LOW_WIDTH])
    );
  end

  // Hold one register access and answer it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_entry <= '0;
      pending_tap <= '0;
      pending_data <= '0;
      pending_strb <= '0;
      read_pipe <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      read_pipe <= {read_pipe[1:0], issue && !pending_write};
      if (access_request) begin
        pending <= 1'b1;
        pending_write <= access_write;
        pending_entry <= access_entry;
        pending_tap <= access_tap;
        pending_data <= access_data;
        pending_strb <= access_strb;
      end else if (issue) begin
        pending <= 1'b0;
        access_done <= pending_write;
        access_rdata <= '0;
      end
      if (read_pipe[2]) begin
        access_done <= 1'b1;
        access_rdata <= load_taps[16*pending_tap+:16];
      end
    end
  end

endmodule
