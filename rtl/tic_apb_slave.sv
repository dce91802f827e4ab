// APB slave

module tic_apb_slave (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_smp_apb_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_start,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        status_band,
  input  logic        status_busy,
  input  logic        status_marker_error,
  output logic        stat_band,
  output logic        stat_busy,
  output logic        stat_marker_error,
  output logic        stat_smp_reset
);

  localparam logic [31:0] IDENTITY = 32'h5449_4303;

  logic        band_synced;
  logic        busy_synced;
  logic        marker_error_synced;
  logic        waiting;
  logic        start;
  logic        local_access;
  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic [31:0] strobe_mask;
  logic        smp_reset_seen;

  // Synchronize the clk_smp flags
  tic_sync u_sync_band (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(status_band),
    .q(band_synced)
  );

  tic_sync u_sync_busy (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(status_busy),
    .q(busy_synced)
  );

  tic_sync u_sync_marker_error (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(status_marker_error),
    .q(marker_error_synced)
  );

  // Register the status outputs
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      stat_band <= 1'b0;
      stat_busy <= 1'b0;
      stat_marker_error <= 1'b0;
      stat_smp_reset <= 1'b0;
    end else begin
      stat_band <= band_synced;
      stat_busy <= busy_synced;
      stat_marker_error <= marker_error_synced;
      stat_smp_reset <= !rst_smp_apb_n;
    end
  end

  // Hold a clk_smp reset until software clears it
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      smp_reset_seen <= 1'b0;
    end else if (stat_smp_reset) begin
      smp_reset_seen <= 1'b1;
    end else if (start && local_access && apb_pwrite && apb_paddr[7:2] == 6'h01 && apb_pstrb[0] && apb_pwdata[4]) begin
      smp_reset_seen <= 1'b0;
    end
  end

  // Start a transfer on its first selected cycle
  // PENABLE is not needed, and a transfer whose setup phase fell in the reset still starts, in its access phase.
  assign start = apb_psel && !waiting && !apb_pready;
  assign local_access = apb_paddr[15:8] == 8'h00;
  assign bridge_start = start && !local_access && rst_smp_apb_n;

  // Decode local reads
  always_comb begin
    local_rdata = '0;
    if (!apb_pwrite) begin
      case (apb_paddr[7:2])
        6'h00: local_rdata = IDENTITY;
        6'h01: local_rdata = {27'b0, smp_reset_seen, stat_marker_error, stat_busy, stat_band, stat_smp_reset};
        6'h02: local_rdata = scratch;
        default: local_rdata = '0;
      endcase
    end
  end

  // Expand byte strobes
  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // Write the scratch register
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      scratch <= '0;
    end else if (start && local_access && apb_pwrite && apb_paddr[7:2] == 6'h02) begin
      scratch <= (scratch & ~strobe_mask) | (apb_pwdata & strobe_mask);
    end
  end

  // Complete local, refused and bridged transfers
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (start && local_access) begin
        apb_pready <= 1'b1;
        apb_prdata <= local_rdata;
      end else if (start && !rst_smp_apb_n) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        waiting <= 1'b1;
      end else if (waiting && !rst_smp_apb_n) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (waiting && bridge_done) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= bridge_rdata;
      end
    end
  end

endmodule
