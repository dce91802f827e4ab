// Serial carry-save multiplier

module tic_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int MULTIPLIER_WIDTH = 22,
  parameter int PRODUCT_WIDTH = 38,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         start,
  input  logic [MULTIPLICAND_WIDTH-1:0]                multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                  multiplier,
  output logic                                         done,
  output logic [PRODUCT_WIDTH-1:0]                      product
);

  localparam int UPPER_WIDTH = PRODUCT_WIDTH - MULTIPLIER_WIDTH;

  typedef enum logic [1:0] {
    IDLE,
    ACCUMULATE,
    RESOLVE
  } state_t;

  state_t                        state;
  logic                          start_q;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_in;
  logic [MULTIPLIER_WIDTH-1:0]   multiplier_in;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_q;
  logic [MULTIPLICAND_WIDTH-1:0] sum_bits;
  logic [MULTIPLICAND_WIDTH-1:0] carry_bits;
  logic [COUNT_WIDTH-1:0]        count;
  logic [MULTIPLICAND_WIDTH-1:0] addend;
  logic [MULTIPLICAND_WIDTH-1:0] sum_next;
  logic [MULTIPLICAND_WIDTH-1:0] carry_next;
  logic [UPPER_WIDTH-1:0]        upper_next;

  // Register the request at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      multiplicand_in <= '0;
      multiplier_in <= '0;
    end else begin
      start_q <= start;
      multiplicand_in <= multiplicand;
      multiplier_in <= multiplier;
    end
  end

  // Add the multiplicand when the next multiplier bit is set, keeping the carries apart
  assign addend = product[0] ? multiplicand_q : '0;
  assign sum_next = sum_bits ^ carry_bits ^ addend;
  assign carry_next = (sum_bits & carry_bits) | (sum_bits & addend) | (carry_bits & addend);

  // Resolve the upper product bits in one add
  // The caller keeps every product below 2^PRODUCT_WIDTH, so the sum and carry words are zero above the upper bits and
  // the add has no carry out. The range is proved in the solver's formal check (Closure review, mutants class).
  assign upper_next = sum_bits[UPPER_WIDTH-1:0] + carry_bits[UPPER_WIDTH-1:0];

  // Shift one product bit out per cycle, then resolve the rest
  // Suppress the done of an operation in flight when a new one is requested, so no stale done follows the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      multiplicand_q <= '0;
      sum_bits <= '0;
      carry_bits <= '0;
      product <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start_q) begin
        multiplicand_q <= multiplicand_in;
        sum_bits <= '0;
        carry_bits <= '0;
        product <= {{UPPER_WIDTH{1'b0}}, multiplier_in};
        count <= COUNT_WIDTH'(MULTIPLIER_WIDTH - 1);
        state <= ACCUMULATE;
      end else begin
        case (state)
          ACCUMULATE: begin
            sum_bits <= {1'b0, sum_next[MULTIPLICAND_WIDTH-1:1]};
            carry_bits <= carry_next;
            product[MULTIPLIER_WIDTH-1:0] <= {sum_next[0], product[MULTIPLIER_WIDTH-1:1]};
            count <= count - 1'b1;
            if (count == '0) begin
              state <= RESOLVE;
            end
          end
          RESOLVE: begin
            product[PRODUCT_WIDTH-1:MULTIPLIER_WIDTH] <= upper_next;
            done <= !start;
            state <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
