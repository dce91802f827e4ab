// Iterative CORDIC rotation

module tic_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] x_in,
  input  logic [31:0] y_in,
  input  logic [23:0] angle,
  output logic        done,
  output logic [31:0] x_out,
  output logic [31:0] y_out
);

  localparam int WIDTH = 44;
  localparam int ANGLE_WIDTH = 25;
  localparam logic [31:0] LIMIT_HIGH = 32'h7fffffff;
  localparam logic [31:0] LIMIT_LOW = 32'h80000000;

  logic signed [WIDTH-1:0]       x_value;
  logic signed [WIDTH-1:0]       y_value;
  logic signed [ANGLE_WIDTH-1:0] z_value;
  logic [4:0]                    step;
  logic                          running;
  logic                          finishing;
  logic signed [WIDTH-1:0]       x_start;
  logic signed [WIDTH-1:0]       y_start;
  logic signed [WIDTH-1:0]       x_shifted;
  logic signed [WIDTH-1:0]       y_shifted;
  logic signed [ANGLE_WIDTH-1:0] arc;
  logic signed [WIDTH-5:0]       x_scaled;
  logic signed [WIDTH-5:0]       y_scaled;

  // Scale inputs by 16
  assign x_start = {{(WIDTH-36){x_in[31]}}, x_in, 4'b0};
  assign y_start = {{(WIDTH-36){y_in[31]}}, y_in, 4'b0};

  // Arc tangent table
  always_comb begin
    case (step)
      5'd0: arc = 25'sd2097152;
      5'd1: arc = 25'sd1238021;
      5'd2: arc = 25'sd654136;
      5'd3: arc = 25'sd332050;
      5'd4: arc = 25'sd166669;
      5'd5: arc = 25'sd83416;
      5'd6: arc = 25'sd41718;
      5'd7: arc = 25'sd20860;
      5'd8: arc = 25'sd10430;
      5'd9: arc = 25'sd5215;
      5'd10: arc = 25'sd2608;
      5'd11: arc = 25'sd1304;
      5'd12: arc = 25'sd652;
      5'd13: arc = 25'sd326;
      5'd14: arc = 25'sd163;
      5'd15: arc = 25'sd81;
      5'd16: arc = 25'sd41;
      5'd17: arc = 25'sd20;
      5'd18: arc = 25'sd10;
      5'd19: arc = 25'sd5;
      default: arc = 25'sd0;
    endcase
  end

  // Shift by the iteration index
  assign x_shifted = x_value >>> step;
  assign y_shifted = y_value >>> step;

  // Remove the input scale
  assign x_scaled = x_value[WIDTH-1:4];
  assign y_scaled = y_value[WIDTH-1:4];

  // Pre-rotate by the quadrant, then one micro-rotation per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= '0;
      y_value <= '0;
      z_value <= '0;
      step <= '0;
      running <= 1'b0;
      finishing <= 1'b0;
    end else begin
      finishing <= 1'b0;
      if (start) begin
        case (angle[23:22])
          2'd0: begin
            x_value <= x_start;
            y_value <= y_start;
          end
          2'd1: begin
            x_value <= -y_start;
            y_value <= x_start;
          end
          2'd2: begin
            x_value <= -x_start;
            y_value <= -y_start;
          end
          default: begin
            x_value <= y_start;
            y_value <= -x_start;
          end
        endcase
        z_value <= {3'b0, angle[21:0]};
        step <= '0;
        running <= 1'b1;
      end else if (running) begin
        if (!z_value[ANGLE_WIDTH-1]) begin
          x_value <= x_value - y_shifted;
          y_value <= y_value + x_shifted;
          z_value <= z_value - arc;
        end else begin
          x_value <= x_value + y_shifted;
          y_value <= y_value - x_shifted;
          z_value <= z_value + arc;
        end
        step <= step + 1'b1;
        if (step == 5'd19) begin
          running <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  // Saturate the result to 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
      done <= 1'b0;
    end else begin
      done <= finishing;
      if (finishing) begin
        if (x_scaled[WIDTH-5:31] == '0 || x_scaled[WIDTH-5:31] == '1) begin
          x_out <= x_scaled[31:0];
        end else begin
          x_out <= x_scaled[WIDTH-5] ? LIMIT_LOW : LIMIT_HIGH;
        end
        if (y_scaled[WIDTH-5:31] == '0 || y_scaled[WIDTH-5:31] == '1) begin
          y_out <= y_scaled[31:0];
        end else begin
          y_out <= y_scaled[WIDTH-5] ? LIMIT_LOW : LIMIT_HIGH;
        end
      end
    end
  end

endmodule
