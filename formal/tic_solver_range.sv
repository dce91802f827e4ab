// Solver product range

module tic_solver_range (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        setup_start,
  input logic [11:0] harmonic,
  input logic [10:0] turns,
  input logic        solve_start,
  input logic [7:0]  threshold,
  input logic [63:0] bin_data,
  input logic        average_start
);

  localparam logic signed [31:0] BIN_LIMIT = 32'sd536870912;

  logic        bin_read;
  logic [1:0]  bin_lane;
  logic        done;
  logic [22:0] step;
  logic        average_valid;
  logic [15:0] average_gain;
  logic [15:0] average_skew;
  logic [31:0] multiplicand;
  logic [21:0] multiplier;
  logic [31:0] largest;

  tic_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .setup_start   (setup_start),
    .harmonic      (harmonic),
    .turns         (turns),
    .solve_start   (solve_start),
    .threshold     (threshold),
    .bin_read      (bin_read),
    .bin_lane      (bin_lane),
    .bin_data      (bin_data),
    .average_start (average_start),
    .done          (done),
    .step          (step),
    .average_valid (average_valid),
    .average_gain  (average_gain),
    .average_skew  (average_skew)
  );

  assign multiplicand = u_solver.multiplicand;
  assign multiplier = u_solver.multiplier;
  assign largest = u_solver.largest;

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Assume bin parts below 2^29 in magnitude
  // The correlator's scale and the CORDIC gain keep them below 2^25, so the proof holds with margin.
  always_comb begin
    assume ($signed(bin_data[31:0]) > -BIN_LIMIT && $signed(bin_data[31:0]) < BIN_LIMIT);
    assume ($signed(bin_data[63:32]) > -BIN_LIMIT && $signed(bin_data[63:32]) < BIN_LIMIT);
  end

  // Check that every operand pair has a product below 2^38
  always_comb begin
    if (rst_n) begin
      assert (largest < 32'd1073741824);
      if (u_solver.multiply_start) begin
        assert ((multiplicand < 32'd1073741824 && multiplier < 22'd256)
             || (multiplicand < 32'd1048576 && multiplier < 22'd262144)
             || (multiplicand < 32'd65536));
      end
    end
  end

  // Reach the threshold product with a peak above 2^28
  always_comb begin
    if (rst_n) begin
      cover (u_solver.multiply_start && multiplicand > 32'd268435456);
    end
  end

endmodule
