// Image-error solver

module tic_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        setup_start,
  input  logic [11:0] harmonic,
  input  logic [10:0] turns,
  input  logic        solve_start,
  input  logic [7:0]  threshold,
  output logic        bin_read,
  output logic [1:0]  bin_lane,
  input  logic [63:0] bin_data,
  input  logic        average_start,
  output logic        done,
  output logic [22:0] step,
  output logic        average_valid,
  output logic [15:0] average_gain,
  output logic [15:0] average_skew
);

  localparam logic [31:0] PHASE_SCALE = 32'd411775;
  localparam logic [14:0] ESTIMATE_LIMIT = 15'h7fff;
  localparam logic [31:0] SHIFTED_LIMIT = 32'd32767;

  typedef enum logic [5:0] {
    IDLE,
    STEP_DIVIDE,
    SCALE_MULTIPLY,
    SCALE_DIVIDE,
    LANE_SELECT,
    READ,
    READ_WAIT,
    LOAD,
    MAG_ABS,
    MAG_ORDER,
    MAG_SUM,
    MAG_QUALIFY,
    MAG_TAKE,
    SHIFT,
    LANE_NEXT,
    THRESHOLD_MULTIPLY,
    SHIFT_FIND,
    SQUARE_RE,
    SQUARE_IM,
    DISTANCE_SUM,
    DISTANCE_CHECK,
    LANE_DIFF,
    NUMER_RE_FIRST,
    NUMER_RE_SECOND,
    NUMER_RE_ADD,
    GAIN_DIVIDE,
    GAIN_ADD,
    NUMER_IM_FIRST,
    NUMER_IM_SECOND,
    NUMER_IM_ADD,
    PHASE_DIVIDE,
    SKEW_MULTIPLY,
    SKEW_LIMIT,
    SKEW_ADD,
    AVERAGE_GAIN,
    AVERAGE_SKEW
  } state_t;

  typedef enum logic [1:0] {
    PASS_MAXIMUM,
    PASS_QUALIFY,
    PASS_SUM,
    PASS_TERMS
  } pass_t;

  state_t               state;
  pass_t                pass;
  logic                 launched;
  logic [1:0]           lane;
  logic [4:0]           cycles;
  logic [21:0]          skew_scale;
  logic signed [31:0]   work_re;
  logic signed [31:0]   work_im;
  logic [31:0]          largest;
  logic [3:0]           qualified;
  logic [2:0]           count;
  logic [4:0]           shift;
  logic signed [17:0]   sum_re;
  logic signed [17:0]   sum_im;
  logic signed [19:0]   diff_re;
  logic signed [19:0]   diff_im;
  logic [35:0]          distance;
  logic signed [39:0]   acc;
  logic [39:0]          term;
  logic                 product_negative;
  logic                 quotient_negative;
  logic [14:0]          estimate;
  logic                 estimate_negative;
  logic signed [21:0]   gain_sum [4];
  logic signed [21:0]   skew_sum [4];
  logic [6:0]           term_count [4];

  logic                 multiply_state;
  logic                 divide_state;
  logic                 multiply_start;
  logic                 divide_start;
  logic [31:0]          multiplicand;
  logic [21:0]          multiplier;
  logic                 multiplicand_negative;
  logic                 multiplier_negative;
  logic                 multiply_done;
  logic [37:0]          product;
  logic signed [39:0]   product_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0]          product_total;
  logic [22:0]          gain_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [52:0]          numerator;
  logic [35:0]          divisor;
  logic                 numerator_negative;
  logic                 divide_done;
  logic [52:0]          quotient;
  logic [14:0]          quotient_limited;
  logic                 qualify;
  logic                 ring_rotate;
  logic                 last_lane;
  logic signed [19:0]   scaled_re;
  logic signed [19:0]   scaled_im;
  logic [36:0]          acc_magnitude;
  logic [17:0]          sum_re_abs;
  logic [17:0]          sum_im_abs;
  logic [19:0]          diff_re_abs;
  logic [19:0]          diff_im_abs;
  logic [21:0]          average_abs;
  logic signed [27:0]   skew_term_wide;
  logic signed [15:0]   skew_term;
  logic signed [21:0]   average_numerator;

  // Read the lane bins back from the bin memory
  assign bin_read = (state == READ);
  assign bin_lane = lane;

  // Take operand magnitudes
  assign sum_re_abs = sum_re[17] ? 18'(-sum_re) : 18'(sum_re);
  assign sum_im_abs = sum_im[17] ? 18'(-sum_im) : 18'(sum_im);
  assign diff_re_abs = diff_re[19] ? 20'(-diff_re) : 20'(diff_re);
  assign diff_im_abs = diff_im[19] ? 20'(-diff_im) : 20'(diff_im);

  // Select multiplier operands
  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    multiplicand_negative = 1'b0;
    multiplier_negative = 1'b0;
    case (state)
      SCALE_MULTIPLY: begin
        multiplicand = PHASE_SCALE;
        multiplier = {10'b0, harmonic};
      end
      THRESHOLD_MULTIPLY: begin
        multiplicand = largest;
        multiplier = {14'b0, threshold};
      end
      SQUARE_RE: begin
        multiplicand = 32'(sum_re_abs);
        multiplier = 22'(sum_re_abs);
      end
      SQUARE_IM: begin
        multiplicand = 32'(sum_im_abs);
        multiplier = 22'(sum_im_abs);
      end
      NUMER_RE_FIRST: begin
        multiplicand = 32'(diff_re_abs);
        multiplier = 22'(sum_re_abs);
        multiplicand_negative = diff_re[19];
        multiplier_negative = sum_re[17];
      end
      NUMER_RE_SECOND: begin
        multiplicand = 32'(diff_im_abs);
        multiplier = 22'(sum_im_abs);
        multiplicand_negative = diff_im[19];
        multiplier_negative = sum_im[17];
      end
      NUMER_IM_FIRST: begin
        multiplicand = 32'(diff_im_abs);
        multiplier = 22'(sum_re_abs);
        multiplicand_negative = diff_im[19];
        multiplier_negative = sum_re[17];
      end
      NUMER_IM_SECOND: begin
        multiplicand = 32'(diff_re_abs);
        multiplier = 22'(sum_im_abs);
        multiplicand_negative = !diff_re[19];
        multiplier_negative = sum_im[17];
      end
      SKEW_MULTIPLY: begin
        multiplicand = {17'b0, estimate};
        multiplier = skew_scale;
        multiplicand_negative = estimate_negative;
      end
      default: begin
        multiplicand = '0;
        multiplier = '0;
      end
    endcase
  end

  // Start a unit on entry to its state
  assign multiply_state = state inside {SCALE_MULTIPLY, THRESHOLD_MULTIPLY, SQUARE_RE, SQUARE_IM, NUMER_RE_FIRST,
                                        NUMER_RE_SECOND, NUMER_IM_FIRST, NUMER_IM_SECOND, SKEW_MULTIPLY};
  assign divide_state = state inside {STEP_DIVIDE, SCALE_DIVIDE, GAIN_DIVIDE, PHASE_DIVIDE, AVERAGE_GAIN, AVERAGE_SKEW};
  assign multiply_start = multiply_state && !launched;
  assign divide_start = divide_state && !launched;

  // Size the product to 38 bits, above every product of the operands here (Closure review, mutants class)
  tic_multiplier #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (22),
    .PRODUCT_WIDTH      (38),
    .COUNT_WIDTH        (5)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiply_done),
    .product      (product)
  );

  // Apply the product sign
  assign product_signed = product_negative ? -$signed(40'(product)) : $signed(40'(product));

  // Add or subtract in one adder, the sign entering as the carry into bit 0
  assign product_total = {acc, 1'b1} + {term ^ {40{product_negative}}, product_negative};
  assign gain_total = {gain_sum[0], 1'b1} + {22'(estimate) ^ {22{estimate_negative}}, estimate_negative};

  // Select divider operands
  assign acc_magnitude = acc[39] ? 37'(-acc) : 37'(acc);
  assign average_numerator = (state == AVERAGE_GAIN) ? gain_sum[0] : skew_sum[0];
  assign average_abs = average_numerator[21] ? 22'(-average_numerator) : 22'(average_numerator);

  always_comb begin
    numerator = '0;
    divisor = '0;
    numerator_negative = 1'b0;
    case (state)
      STEP_DIVIDE: begin
        numerator = 53'({harmonic, 24'b0}) + 53'({turns, 1'b0});
        divisor = 36'({turns, 2'b0});
      end
      SCALE_DIVIDE: begin
        numerator = 53'({turns, 30'b0});
        divisor = 36'(product[30:0]);
      end
      GAIN_DIVIDE,
      PHASE_DIVIDE: begin
        numerator = {acc_magnitude, 16'b0};
        divisor = distance;
        numerator_negative = acc[39];
      end
      AVERAGE_GAIN,
      AVERAGE_SKEW: begin
        numerator = 53'(average_abs);
        divisor = 36'(term_count[0]);
        numerator_negative = average_numerator[21];
      end
      default: begin
        numerator = '0;
        divisor = '0;
      end
    endcase
  end

  tic_divider #(
    .NUMERATOR_WIDTH (53),
    .DIVISOR_WIDTH   (36),
    .COUNT_WIDTH     (6)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient)
  );

  // Limit the estimate to 15 bits of magnitude
  assign quotient_limited = (quotient[52:15] != '0) ? ESTIMATE_LIMIT : quotient[14:0];

  // Qualify a lane against the threshold
  assign qualify = (work_im != '0) && ({work_im, 8'b0} >= 40'(product));

  // Scale a lane by the qualified count
  always_comb begin
    case (count)
      3'd3: begin
        scaled_re = 20'(work_re) + 20'(work_re <<< 1);
        scaled_im = 20'(work_im) + 20'(work_im <<< 1);
      end
      3'd4: begin
        scaled_re = 20'(work_re <<< 2);
        scaled_im = 20'(work_im <<< 2);
      end
      default: begin
        scaled_re = 20'(work_re <<< 1);
        scaled_im = 20'(work_im <<< 1);
      end
    endcase
  end

  // Round the skew term toward minus infinity and limit it
  assign skew_term_wide = acc[39:12];

  always_comb begin
    if (skew_term_wide > 28'sd32767) begin
      skew_term = 16'sd32767;
    end else if (skew_term_wide < -28'sd32767) begin
      skew_term = -16'sd32767;
    end else begin
      skew_term = skew_term_wide[15:0];
    end
  end

  // Turn the lane sums round, lane 0 of the ring being the current lane
  assign ring_rotate = ((state == LANE_NEXT) && (pass == PASS_TERMS))
                    || ((state == AVERAGE_SKEW) && divide_done)
                    || ((state == IDLE) && !setup_start && !solve_start && average_start && (term_count[0] == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        gain_sum[i] <= '0;
        skew_sum[i] <= '0;
        term_count[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < 4; i++) begin
        gain_sum[i] <= '0;
        skew_sum[i] <= '0;
        term_count[i] <= '0;
      end
    end else if (ring_rotate) begin
      for (int i = 0; i < 4; i++) begin
        gain_sum[i] <= gain_sum[(i + 1) % 4];
        skew_sum[i] <= skew_sum[(i + 1) % 4];
        term_count[i] <= term_count[(i + 1) % 4];
      end
    end else if (state == GAIN_ADD) begin
      gain_sum[0] <= gain_total[22:1];
    end else if (state == SKEW_ADD) begin
      skew_sum[0] <= skew_sum[0] + 22'($signed(acc[15:0]));
      term_count[0] <= term_count[0] + 1'b1;
    end
  end

  assign last_lane = (lane == 2'd3);

  // Sequence the solver steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= PASS_MAXIMUM;
      launched <= 1'b0;
      lane <= '0;
      cycles <= '0;
      done <= 1'b0;
      step <= '0;
      skew_scale <= '0;
      average_valid <= 1'b0;
      average_gain <= '0;
      average_skew <= '0;
      work_re <= '0;
      work_im <= '0;
      largest <= '0;
      qualified <= '0;
      count <= '0;
      shift <= '0;
      sum_re <= '0;
      sum_im <= '0;
      diff_re <= '0;
      diff_im <= '0;
      distance <= '0;
      acc <= '0;
      term <= '0;
      product_negative <= 1'b0;
      quotient_negative <= 1'b0;
      estimate <= '0;
      estimate_negative <= 1'b0;
    end else begin
      done <= 1'b0;

      // Note the sign of a started operation
      if (multiply_start) begin
        launched <= 1'b1;
        product_negative <= multiplicand_negative ^ multiplier_negative;
      end
      if (divide_start) begin
        launched <= 1'b1;
        quotient_negative <= numerator_negative;
      end

      // Drop any operation in flight when a measurement starts
      if (clear) begin
        launched <= 1'b0;
        state <= IDLE;
      end else begin
      case (state)
        IDLE: begin
          lane <= '0;
          if (setup_start) begin
            state <= STEP_DIVIDE;
          end else if (solve_start) begin
            pass <= PASS_MAXIMUM;
            largest <= '0;
            count <= '0;
                  shift <= '0;
            sum_re <= '0;
            sum_im <= '0;
            state <= READ;
          end else if (average_start) begin
            average_valid <= (term_count[0] != '0);
            average_gain <= '0;
            average_skew <= '0;
            if (term_count[0] != '0) begin
              state <= AVERAGE_GAIN;
            end else begin
              done <= 1'b1;
            end
          end
        end

        // Step and skew scale of a harmonic
        STEP_DIVIDE: begin
          if (divide_done) begin
            step <= quotient[22:0];
            launched <= 1'b0;
            state <= SCALE_MULTIPLY;
          end
        end
        SCALE_MULTIPLY: begin
          if (multiply_done) begin
            launched <= 1'b0;
            state <= SCALE_DIVIDE;
          end
        end
        SCALE_DIVIDE: begin
          if (divide_done) begin
            skew_scale <= quotient[21:0];
            launched <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        // Fetch the bin of a lane, two cycles after the request
        LANE_SELECT: begin
          state <= qualified[lane] ? READ : LANE_NEXT;
        end
        READ: begin
          cycles <= '0;
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          cycles <= cycles + 1'b1;
          if (cycles == 5'd1) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          work_re <= $signed(bin_data[31:0]);
          work_im <= $signed(bin_data[63:32]);
          cycles <= '0;
          state <= (pass inside {PASS_MAXIMUM, PASS_QUALIFY}) ? MAG_ABS : SHIFT;
        end

        // Lane magnitude, then the maximum or the qualification
        MAG_ABS: begin
          work_re <= work_re[31] ? -work_re : work_re;
          work_im <= work_im[31] ? -work_im : work_im;
          state <= MAG_ORDER;
        end
        MAG_ORDER: begin
          if (unsigned'(work_re) < unsigned'(work_im)) begin
            work_re <= work_im;
            work_im <= work_re;
          end
          state <= MAG_SUM;
        end
        MAG_SUM: begin
          work_im <= work_re + signed'({1'b0, work_im[31:1]});
          state <= (pass == PASS_MAXIMUM) ? MAG_TAKE : MAG_QUALIFY;
        end
        MAG_QUALIFY: begin
          qualified[lane] <= qualify;
          state <= MAG_TAKE;
        end
        MAG_TAKE: begin
          if (pass == PASS_MAXIMUM) begin
            if (unsigned'(work_im) > largest) begin
              largest <= work_im;
            end
          end else begin
            if (qualified[lane]) begin
              count <= count + 1'b1;
              if (unsigned'(work_re) > largest) begin
                largest <= work_re;
              end
            end
          end
          state <= LANE_NEXT;
        end

        // Block-floating shift of a qualified lane, one bit per cycle
        SHIFT: begin
          if (cycles != shift) begin
            work_re <= work_re >>> 1;
            work_im <= work_im >>> 1;
            cycles <= cycles + 1'b1;
          end else if (pass == PASS_SUM) begin
            sum_re <= sum_re + work_re[17:0];
            sum_im <= sum_im + work_im[17:0];
            state <= LANE_NEXT;
          end else begin
            work_re <= 32'(scaled_re);
            work_im <= 32'(scaled_im);
            state <= LANE_DIFF;
          end
        end

        // Step to the next lane or end the pass
        LANE_NEXT: begin
          lane <= lane + 1'b1;
          if (!last_lane) begin
            state <= (pass inside {PASS_MAXIMUM, PASS_QUALIFY}) ? READ : LANE_SELECT;
          end else begin
            case (pass)
              PASS_MAXIMUM: state <= THRESHOLD_MULTIPLY;
              PASS_QUALIFY: state <= SHIFT_FIND;
              PASS_SUM: state <= SQUARE_RE;
              default: begin
                done <= 1'b1;
                state <= IDLE;
              end
            endcase
          end
        end

        // Qualified lanes and block-floating shift
        // Reuse the largest magnitude register for the peak of the qualified lanes once the threshold product is taken.
        THRESHOLD_MULTIPLY: begin
          if (multiply_done) begin
            largest <= '0;
            launched <= 1'b0;
            pass <= PASS_QUALIFY;
            state <= READ;
          end
        end
        SHIFT_FIND: begin
          if (largest > SHIFTED_LIMIT) begin
            largest <= largest >> 1;
            shift <= shift + 1'b1;
          end else if (count < 3'd2) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            pass <= PASS_SUM;
            state <= LANE_SELECT;
          end
        end

        // Squared length of the sum
        SQUARE_RE: begin
          if (multiply_done) begin
            acc <= 40'(product[35:0]);
            launched <= 1'b0;
            state <= SQUARE_IM;
          end
        end
        SQUARE_IM: begin
          if (multiply_done) begin
            term <= 40'(product);
            launched <= 1'b0;
            state <= DISTANCE_SUM;
          end
        end
        DISTANCE_SUM: begin
          distance <= acc[35:0] + term[35:0];
          state <= DISTANCE_CHECK;
        end
        DISTANCE_CHECK: begin
          if (distance == '0) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            pass <= PASS_TERMS;
            state <= LANE_SELECT;
          end
        end

        // Gain and skew terms of a qualified lane
        LANE_DIFF: begin
          diff_re <= work_re[19:0] - 20'(sum_re);
          diff_im <= work_im[19:0] - 20'(sum_im);
          state <= NUMER_RE_FIRST;
        end
        NUMER_RE_FIRST: begin
          if (multiply_done) begin
            acc <= product_signed;
            launched <= 1'b0;
            state <= NUMER_RE_SECOND;
          end
        end
        NUMER_RE_SECOND: begin
          if (multiply_done) begin
            term <= 40'(product);
            launched <= 1'b0;
            state <= NUMER_RE_ADD;
          end
        end
        NUMER_RE_ADD: begin
          acc <= product_total[40:1];
          state <= GAIN_DIVIDE;
        end
        GAIN_DIVIDE: begin
          if (divide_done) begin
            estimate <= quotient_limited;
            estimate_negative <= quotient_negative;
            launched <= 1'b0;
            state <= GAIN_ADD;
          end
        end
        GAIN_ADD: begin
          state <= NUMER_IM_FIRST;
        end
        NUMER_IM_FIRST: begin
          if (multiply_done) begin
            acc <= product_signed;
            launched <= 1'b0;
            state <= NUMER_IM_SECOND;
          end
        end
        NUMER_IM_SECOND: begin
          if (multiply_done) begin
            term <= 40'(product);
            launched <= 1'b0;
            state <= NUMER_IM_ADD;
          end
        end
        NUMER_IM_ADD: begin
          acc <= product_total[40:1];
          state <= PHASE_DIVIDE;
        end
        PHASE_DIVIDE: begin
          if (divide_done) begin
            estimate <= quotient_limited;
            estimate_negative <= quotient_negative;
            launched <= 1'b0;
            state <= SKEW_MULTIPLY;
          end
        end
        SKEW_MULTIPLY: begin
          if (multiply_done) begin
            acc <= product_signed;
            launched <= 1'b0;
            state <= SKEW_LIMIT;
          end
        end
        SKEW_LIMIT: begin
          acc <= 40'(skew_term);
          state <= SKEW_ADD;
        end
        SKEW_ADD: begin
          state <= LANE_NEXT;
        end

        // Averages of the current lane, truncated toward zero
        AVERAGE_GAIN: begin
          if (divide_done) begin
            average_gain <= quotient_negative ? -quotient[15:0] : quotient[15:0];
            launched <= 1'b0;
            state <= AVERAGE_SKEW;
          end
        end
        AVERAGE_SKEW: begin
          if (divide_done) begin
            average_skew <= quotient_negative ? -quotient[15:0] : quotient[15:0];
            launched <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
      end
    end
  end

endmodule
