// Testbench register map

package tic_tb_pkg;

  // APB side registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;

  // Sample side registers
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_TURN_H = 16'h0104;
  localparam logic [15:0] ADDR_TURN_L = 16'h0108;
  localparam logic [15:0] ADDR_MEASURE = 16'h010C;
  localparam logic [15:0] ADDR_STEP = 16'h0110;
  localparam logic [15:0] ADDR_EMPTY = 16'h0114;
  localparam logic [15:0] ADDR_COMMAND = 16'h0118;
  localparam logic [15:0] ADDR_MEAS_STATUS = 16'h011C;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h5449_4303;
  localparam logic [31:0] TURN_RESET = 32'd1024;
  localparam logic [31:0] MEASURE_RESET = 32'h0040_0000;
  localparam logic [31:0] STEP_RESET = 32'h0000_0222;
  localparam logic [15:0] GAIN_RESET = 16'h4000;
  localparam logic [31:0] INDEX_RESET = 32'd128;

  // STATUS bits
  localparam logic [31:0] STATUS_SMP_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_RESET_SEEN = 32'h0000_0010;

  // Readable bits
  localparam logic [31:0] CTRL_MASK = 32'h0000_0007;
  localparam logic [31:0] TURN_MASK = 32'h0000_07FF;
  localparam logic [31:0] MEASURE_MASK = 32'h00FF_3F1F;
  localparam logic [31:0] STEP_MASK = 32'h0000_0FFF;
  localparam logic [31:0] EMPTY_MASK = 32'h07FF_03FF;
  localparam logic [31:0] HARMONIC_MASK = 32'h0000_0FFF;
  localparam logic [31:0] TABLE_MASK = 32'h0000_FFFF;

  // Bank fields
  localparam int FIELD_OFFSET = 0;
  localparam int FIELD_GAIN = 1;
  localparam int FIELD_SKEW = 2;
  localparam int FIELD_INDEX = 3;

  function automatic logic [15:0] bank_address(int band, int lane, int field);
    return 16'h0200 + 16'(band * 'h40 + lane * 'h10 + field * 4);
  endfunction

  function automatic logic [15:0] harmonic_address(int band, int harmonic);
    return 16'h1000 + 16'(band * 'h100 + harmonic * 4);
  endfunction

  function automatic logic [15:0] table_address(int entry, int tap);
    return 16'h8000 + 16'(entry * 'h20 + tap * 4);
  endfunction

  function automatic logic [15:0] bin_address(int harmonic, int lane, int imaginary);
    return 16'hA000 + 16'((harmonic * 4 + lane) * 8 + imaginary * 4);
  endfunction

  // Table entry selected by a skew value
  function automatic int skew_index(logic [15:0] skew);
    int index;
    index = 128 + ($signed(skew) >>> 8);
    if (index < 0) index = 0;
    if (index > 255) index = 255;
    return index;
  endfunction

  // Output of the identity set for one input word
  function automatic logic [64:0] identity_output(logic [48:0] word);
    logic [64:0] result;
    result[64] = word[48];
    for (int lane = 0; lane < 4; lane++) begin
      result[16 * lane +: 16] = {word[12 * lane +: 12], 4'b0000};
    end
    return result;
  endfunction

endpackage
