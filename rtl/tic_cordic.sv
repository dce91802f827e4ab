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
  localparam int LOW_WIDTH = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam logic [31:0] LIMIT_HIGH = 32'h7fffffff;
  localparam logic [31:0] LIMIT_LOW = 32'h80000000;

  typedef enum logic [1:0] {
    SHIFT,
    ADD_LOW,
    ADD_HIGH
  } phase_t;

  logic                          start_q;
  logic [31:0]                   x_in_q;
  logic [31:0]                   y_in_q;
  logic [23:0]                   angle_q;
  logic signed [WIDTH-1:0]       x_value;
  logic signed [WIDTH-1:0]       y_value;
  logic signed [ANGLE_WIDTH-1:0] z_value;
  logic [4:0]                    step;
  logic                          running;
  logic                          finishing;
  phase_t                        phase;
  logic                          prerotate;
  logic                          negative;
  logic                          x_carry_in;
  logic                          y_carry_in;
  logic [WIDTH-1:0]              x_operand;
  logic [WIDTH-1:0]              y_operand;
  logic                          x_carry;
  logic                          y_carry;
  logic signed [WIDTH-1:0]       x_start;
  logic signed [WIDTH-1:0]       y_start;
  logic signed [WIDTH-1:0]       x_shifted;
  logic signed [WIDTH-1:0]       y_shifted;
  logic [LOW_WIDTH:0]            x_low;
  logic [LOW_WIDTH:0]            y_low;
  logic [HIGH_WIDTH-1:0]         x_high;
  logic [HIGH_WIDTH-1:0]         y_high;
  logic signed [ANGLE_WIDTH-1:0] arc;
  logic signed [ANGLE_WIDTH-1:0] arc_q;
  logic signed [WIDTH-5:0]       x_scaled;
  logic signed [WIDTH-5:0]       y_scaled;

  // Register the request at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      x_in_q <= '0;
      y_in_q <= '0;
      angle_q <= '0;
    end else begin
      start_q <= start;
      x_in_q <= x_in;
      y_in_q <= y_in;
      angle_q <= angle;
    end
  end

  // Scale inputs by 16
  assign x_start = {{(WIDTH-36){x_in_q[31]}}, x_in_q, 4'b0};
  assign y_start = {{(WIDTH-36){y_in_q[31]}}, y_in_q, 4'b0};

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

  // Add the registered operands, low half first, the high half with its carry in the next cycle
  assign x_low = {1'b0, x_value[LOW_WIDTH-1:0]} + {1'b0, x_operand[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(x_carry_in);
  assign y_low = {1'b0, y_value[LOW_WIDTH-1:0]} + {1'b0, y_operand[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(y_carry_in);
  assign x_high = x_value[WIDTH-1:LOW_WIDTH] + x_operand[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(x_carry);
  assign y_high = y_value[WIDTH-1:LOW_WIDTH] + y_operand[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(y_carry);

  // Remove the input scale
  assign x_scaled = x_value[WIDTH-1:4];
  assign y_scaled = y_value[WIDTH-1:4];

  // Pre-rotate by the quadrant through the adder, then one micro-rotation in three cycles
  // Subtraction and negation use the complemented operand with a carry in, so the add cycles carry no select.
  // Suppress the result of a rotation in flight when a new one is requested, so no stale done follows the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= '0;
      y_value <= '0;
      z_value <= '0;
      step <= '0;
      running <= 1'b0;
      finishing <= 1'b0;
      phase <= SHIFT;
      prerotate <= 1'b0;
      negative <= 1'b0;
      arc_q <= '0;
      x_operand <= '0;
      y_operand <= '0;
      x_carry_in <= 1'b0;
      y_carry_in <= 1'b0;
      x_carry <= 1'b0;
      y_carry <= 1'b0;
    end else begin
      finishing <= 1'b0;
      if (start_q) begin
        case (angle_q[23:22])
          2'd0: begin
            x_operand <= x_start;
            y_operand <= y_start;
            x_carry_in <= 1'b0;
            y_carry_in <= 1'b0;
          end
          2'd1: begin
            x_operand <= ~y_start;
            y_operand <= x_start;
            x_carry_in <= 1'b1;
            y_carry_in <= 1'b0;
          end
          2'd2: begin
            x_operand <= ~x_start;
            y_operand <= ~y_start;
            x_carry_in <= 1'b1;
            y_carry_in <= 1'b1;
          end
          default: begin
            x_operand <= y_start;
            y_operand <= ~x_start;
            x_carry_in <= 1'b0;
            y_carry_in <= 1'b1;
          end
        endcase
        x_value <= '0;
        y_value <= '0;
        z_value <= {3'b0, angle_q[21:0]};
        step <= '0;
        running <= 1'b1;
        prerotate <= 1'b1;
        phase <= ADD_LOW;
      end else if (running) begin
        case (phase)
          SHIFT: begin
            negative <= z_value[ANGLE_WIDTH-1];
            x_carry_in <= !z_value[ANGLE_WIDTH-1];
            y_carry_in <= z_value[ANGLE_WIDTH-1];
            arc_q <= arc;
            if (!z_value[ANGLE_WIDTH-1]) begin
              x_operand <= ~y_shifted;
              y_operand <= x_shifted;
            end else begin
              x_operand <= y_shifted;
              y_operand <= ~x_shifted;
            end
            phase <= ADD_LOW;
          end
          ADD_LOW: begin
            x_value[LOW_WIDTH-1:0] <= x_low[LOW_WIDTH-1:0];
            y_value[LOW_WIDTH-1:0] <= y_low[LOW_WIDTH-1:0];
            x_carry <= x_low[LOW_WIDTH];
            y_carry <= y_low[LOW_WIDTH];
            if (!prerotate) begin
              z_value <= negative ? z_value + arc_q : z_value - arc_q;
            end
            phase <= ADD_HIGH;
          end
          ADD_HIGH: begin
            x_value[WIDTH-1:LOW_WIDTH] <= x_high;
            y_value[WIDTH-1:LOW_WIDTH] <= y_high;
            prerotate <= 1'b0;
            phase <= SHIFT;
            if (!prerotate) begin
              step <= step + 1'b1;
              if (step == 5'd19) begin
                running <= 1'b0;
                finishing <= !start;
              end
            end
          end
          default: begin
            phase <= SHIFT;
          end
        endcase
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
      done <= finishing && !start;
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
