// ADC capture and broadcast

module tic_capture (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        test_mode,
  input  logic [47:0] adc_data,
  input  logic        adc_marker,
  output logic [47:0] smp_data,
  output logic        smp_marker
);

  logic [48:0] capture_clk;
  logic [47:0] captured_data;
  logic        captured_marker;

  // Capture on the falling edge, and on the rising edge in test mode
  // In shift, scan_en reached a falling-edge register only 2 ns before its edge and missed its setup by 0.543 ns
  // (Top back end, section Third final top), so test_mode turns the capture registers to the rising edge. Each
  // register has a clock cell of its own, which the tree stage places beside it.
  for (genvar index = 0; index < 49; index++) begin : g_clock
    tic_capture_clock u_clock (
      .clk(clk_smp),
      .test_mode(test_mode),
      .capture_clk(capture_clk[index])
    );
  end

  for (genvar index = 0; index < 48; index++) begin : g_data
    always_ff @(posedge capture_clk[index] or negedge rst_smp_n) begin
      if (!rst_smp_n) begin
        captured_data[index] <= 1'b0;
      end else begin
        captured_data[index] <= adc_data[index];
      end
    end
  end

  always_ff @(posedge capture_clk[48] or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      captured_marker <= 1'b0;
    end else begin
      captured_marker <= adc_marker;
    end
  end

  // Retime onto the rising edge
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_data <= '0;
      smp_marker <= 1'b0;
    end else begin
      smp_data <= captured_data;
      smp_marker <= captured_marker;
    end
  end

endmodule
