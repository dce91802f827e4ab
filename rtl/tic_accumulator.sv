// Turn accumulator

module tic_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort_request,
  input  logic [15:0] cor_data,
  input  logic [9:0]  bucket,
  input  logic        sample_accept,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        sweep_read,
  input  logic [9:0]  sweep_bucket,
  input  logic [31:0] read_data_even,
  input  logic [31:0] read_data_odd,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address [2],
  output logic [31:0] write_data [2],
  output logic [1:0]  read_enable,
  output logic [8:0]  read_address [2],
  output logic        record_written
);

  logic [15:0] sample;
  logic        sram_clear;
  logic [3:0]  stage_valid;
  logic [3:0]  stage_first;
  logic [3:0]  stage_last;
  logic [9:0]  stage_bucket [4];
  logic [15:0] stage_sample [4];
  logic [31:0] extended;
  logic [31:0] previous;
  logic [31:0] total;
  logic        read_request;
  logic [9:0]  read_bucket;

  // Register the corrected sample beside the turn counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 16'd0;
    end else begin
      sample <= cor_data;
    end
  end

  // Keep a registered copy of the reset for the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_clear <= 1'b1;
    end else begin
      sram_clear <= 1'b0;
    end
  end

  // Carry each accepted sample across the read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_first <= 4'd0;
      stage_last <= 4'd0;
      previous <= 32'd0;
      for (int s = 0; s < 4; s++) begin
        stage_bucket[s] <= 10'd0;
        stage_sample[s] <= 16'd0;
      end
    end else begin
      stage_valid <= abort_request ? 4'd0 : {stage_valid[2:0], sample_accept};
      stage_first <= {stage_first[2:0], sample_first};
      stage_last <= {stage_last[2:0], sample_last};
      stage_bucket[0] <= bucket;
      stage_sample[0] <= sample;
      previous <= stage_bucket[2][0] ? read_data_odd : read_data_even;
      for (int s = 1; s < 4; s++) begin
        stage_bucket[s] <= stage_bucket[s-1];
        stage_sample[s] <= stage_sample[s-1];
      end
    end
  end

  // Read the bucket unless this is the first turn
  assign read_request = sweep_read || (sample_accept && !sample_first && !abort_request);
  assign read_bucket = sweep_read ? sweep_bucket : bucket;

  // Add the sample to the stored sum
  assign extended = {{16{stage_sample[3][15]}}, stage_sample[3]};
  assign total = stage_first[3] ? extended : previous + extended;

  // Drive SRAM pins from registers without asynchronous reset
  always_ff @(posedge clk) begin
    if (sram_clear) begin
      write_enable <= 2'd0;
      read_enable <= 2'd0;
      for (int b = 0; b < 2; b++) begin
        write_address[b] <= 9'd0;
        write_data[b] <= 32'd0;
        read_address[b] <= 9'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        write_enable[b] <= stage_valid[3] && !abort_request && (stage_bucket[3][0] == 1'(b));
        read_enable[b] <= read_request && (read_bucket[0] == 1'(b));
        if (stage_valid[3] && (stage_bucket[3][0] == 1'(b))) begin
          write_address[b] <= stage_bucket[3][9:1];
          write_data[b] <= total;
        end
        if (read_request && (read_bucket[0] == 1'(b))) begin
          read_address[b] <= read_bucket[9:1];
        end
      end
    end
  end

  // Report the final write of the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_written <= 1'b0;
    end else begin
      record_written <= stage_valid[3] && stage_last[3] && !abort_request;
    end
  end

endmodule
