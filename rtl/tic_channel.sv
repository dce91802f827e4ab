// Interleave correction partition

module tic_channel
  import tic_pkg::*;
(
  input  logic                      clk_smp,
  input  logic                      rst_smp_n,
  input  logic [1:0]                chan_id,
  input  logic [47:0]               smp_data,
  input  logic                      smp_marker,
  input  logic                      cfg_write,
  input  logic [4:0]                cfg_addr,
  input  logic [23:0]               cfg_data,
  input  logic [2:0]                cfg_command,
  output logic [15:0]               cor_data,
  output logic                      cor_marker,
  output logic                      bin_valid,
  output logic [31:0]               bin_re,
  output logic [31:0]               bin_im,
  output logic                      bin_busy,
  output logic                      bin_ready,
  output logic                      bin_error,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out
);

  logic [1:0]            lane;
  logic                  config_write;
  logic [4:0]            config_address;
  logic [23:0]           config_data;
  logic [2:0]            command;
  logic                  next_marker;
  logic [TAPS-1:0][11:0] window;
  logic                  window_marker;
  logic [TAPS-1:0][15:0] offset;
  logic [TAPS-1:0][15:0] gain;
  logic [TAPS-1:0][15:0] tap;
  logic                  apply_busy;
  logic [10:0]           buckets;
  logic [4:0]            turns_log2;
  logic [9:0]            empty_first;
  logic [10:0]           empty_count;
  logic [TAPS-1:0][15:0] corrected;
  logic                  corrected_marker;
  logic [9:0]            bucket;
  logic                  turn_start;
  logic                  marker_early;
  logic                  marker_missing;
  logic                  abort_request;
  logic                  sample_accept;
  logic                  sample_first;
  logic                  sample_last;
  logic                  record_written;
  logic                  sweep_start;
  logic                  sweep_empty;
  logic                  sweep_read;
  logic [9:0]            sweep_bucket;
  logic                  sweep_finishing;
  logic [1:0]            write_enable;
  logic [8:0]            write_address [2];
  logic [31:0]           write_data [2];
  logic [1:0]            read_enable;
  logic [8:0]            read_address [2];
  logic [31:0]           read_data_even;
  logic [31:0]           read_data_odd;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Input registers and window
  tic_channel_input u_input (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .chan_id        (chan_id),
    .smp_data       (smp_data),
    .smp_marker     (smp_marker),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_command    (cfg_command),
    .lane           (lane),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .command        (command),
    .next_marker    (next_marker),
    .window         (window),
    .window_marker  (window_marker)
  );

  // Coefficient sets and configuration
  tic_coefficients u_coefficients (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .lane           (lane),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data[15:0]),
    .command        (command),
    .next_marker    (next_marker),
    .offset         (offset),
    .gain           (gain),
    .tap            (tap),
    .apply_busy     (apply_busy),
    .buckets        (buckets),
    .turns_log2     (turns_log2),
    .empty_first    (empty_first),
    .empty_count    (empty_count)
  );

  // Correction and FIR
  tic_correct u_correct (
    .clk              (clk_smp),
    .rst_n            (rst_smp_n),
    .window           (window),
    .window_marker    (window_marker),
    .offset           (offset),
    .gain             (gain),
    .corrected        (corrected),
    .corrected_marker (corrected_marker)
  );

  tic_fir u_fir (
    .clk              (clk_smp),
    .rst_n            (rst_smp_n),
    .corrected        (corrected),
    .corrected_marker (corrected_marker),
    .tap              (tap),
    .cor_data         (cor_data),
    .cor_marker       (cor_marker)
  );

  // Turn position of each output
  tic_turn u_turn (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .marker         (cor_marker),
    .buckets        (buckets),
    .bucket         (bucket),
    .turn_start     (turn_start),
    .marker_early   (marker_early),
    .marker_missing (marker_missing)
  );

  // Sequencing
  tic_channel_control u_control (
    .clk             (clk_smp),
    .rst_n           (rst_smp_n),
    .command         (command),
    .apply_busy      (apply_busy),
    .buckets         (buckets),
    .turns_log2      (turns_log2),
    .bucket          (bucket),
    .turn_start      (turn_start),
    .marker_early    (marker_early),
    .marker_missing  (marker_missing),
    .record_written  (record_written),
    .sweep_finishing (sweep_finishing),
    .abort_request   (abort_request),
    .sample_accept   (sample_accept),
    .sample_first    (sample_first),
    .sample_last     (sample_last),
    .sweep_start     (sweep_start),
    .sweep_empty     (sweep_empty),
    .bin_busy        (bin_busy),
    .bin_ready       (bin_ready),
    .bin_error       (bin_error)
  );

  // Turn record
  tic_accumulator u_accumulator (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n),
    .abort_request  (abort_request),
    .cor_data       (cor_data),
    .bucket         (bucket),
    .sample_accept  (sample_accept),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sweep_read     (sweep_read),
    .sweep_bucket   (sweep_bucket),
    .read_data_even (read_data_even),
    .read_data_odd  (read_data_odd),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .record_written (record_written)
  );

  tic_sram_2p_512x32 u_bank0 (
    .clk           (clk_smp),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data_even)
  );

  tic_sram_2p_512x32 u_bank1 (
    .clk           (clk_smp),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data_odd)
  );

  // Correlator, clock gated outside sweeps
  tic_correlator u_correlator (
    .clk             (clk_smp),
    .rst_n           (rst_smp_n),
    .test_enable     (test_mode || scan_en),
    .sweep_start     (sweep_start),
    .sweep_empty     (sweep_empty),
    .sweep_step      (config_data),
    .abort_request   (abort_request),
    .buckets         (buckets),
    .turns_log2      (turns_log2),
    .empty_first     (empty_first),
    .empty_count     (empty_count),
    .read_data_even  (read_data_even),
    .read_data_odd   (read_data_odd),
    .sweep_read      (sweep_read),
    .sweep_bucket    (sweep_bucket),
    .sweep_finishing (sweep_finishing),
    .bin_valid       (bin_valid),
    .bin_re          (bin_re),
    .bin_im          (bin_im)
  );

endmodule
