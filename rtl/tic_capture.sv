// ADC capture and broadcast

module tic_capture (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [47:0] adc_data,
  input  logic        adc_marker,
  output logic [47:0] smp_data,
  output logic        smp_marker
);

  logic [47:0] captured_data;
  logic        captured_marker;

  // Capture on the falling edge
  always_ff @(negedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      captured_data <= '0;
      captured_marker <= 1'b0;
    end else begin
      captured_data <= adc_data;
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
