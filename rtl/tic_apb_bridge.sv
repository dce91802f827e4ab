// APB to sample clock bridge

module tic_apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_smp_apb_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        access_done,
  output logic [31:0] access_rdata,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_apb_smp_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  logic        apb_half_rst_n;
  logic        smp_half_rst_n;
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        request_synced;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        acknowledge_synced;
  logic        acknowledge_seen;

  // Clear both halves on either reset
  assign apb_half_rst_n = rst_apb_n && rst_smp_apb_n;
  assign smp_half_rst_n = rst_smp_n && rst_apb_smp_n;

  // Hold the request and flip its toggle
  always_ff @(posedge clk_apb or negedge apb_half_rst_n) begin
    if (!apb_half_rst_n) begin
      request_toggle <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      held_strb <= '0;
    end else if (access_start) begin
      request_toggle <= !request_toggle;
      held_write <= access_write;
      held_addr <= access_addr;
      held_wdata <= access_wdata;
      held_strb <= access_strb;
    end
  end

  // Carry the request toggle into clk_smp
  tic_sync u_sync_request (
    .clk(clk_smp),
    .rst_n(smp_half_rst_n),
    .d(request_toggle),
    .q(request_synced)
  );

  // Take the held request on a toggle change
  always_ff @(posedge clk_smp or negedge smp_half_rst_n) begin
    if (!smp_half_rst_n) begin
      request_seen <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_strb <= '0;
    end else begin
      request_seen <= request_synced;
      req_valid <= request_synced != request_seen;
      if (request_synced != request_seen) begin
        req_write <= held_write;
        req_addr <= held_addr;
        req_wdata <= held_wdata;
        req_strb <= held_strb;
      end
    end
  end

  // Flip the acknowledge toggle
  always_ff @(posedge clk_smp or negedge smp_half_rst_n) begin
    if (!smp_half_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (resp_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Hold the response, cleared by the APB reset only
  // The APB slave can still take a response at the clk_apb edge that launches its copy of rst_smp_n, after the
  // clk_smp side has already cleared, so rst_smp_n leaves the response as it stands.
  always_ff @(posedge clk_smp or negedge rst_apb_smp_n) begin
    if (!rst_apb_smp_n) begin
      response_data <= '0;
    end else if (resp_valid) begin
      response_data <= resp_rdata;
    end
  end

  // Carry the acknowledge toggle into clk_apb
  tic_sync u_sync_acknowledge (
    .clk(clk_apb),
    .rst_n(apb_half_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_synced)
  );

  // Signal completion on a toggle change
  always_ff @(posedge clk_apb or negedge apb_half_rst_n) begin
    if (!apb_half_rst_n) begin
      acknowledge_seen <= 1'b0;
      access_done <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      access_done <= acknowledge_synced != acknowledge_seen;
    end
  end

  // Return the held response
  assign access_rdata = response_data;

endmodule
