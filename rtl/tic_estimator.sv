// Calibration estimator

module tic_estimator
  import tic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // Asserts at a clk_smp edge under every reset, a reset of both included. It clears every register in the data cone
  // of the harmonic list and delay table macros' input flops, so that those flops never take a partly cleared value.
  input  logic         rst_edge_n,
  input  logic         band,
  input  logic         cal_enable,
  input  logic         fill_balanced,
  input  logic [10:0]  turns_h,
  input  logic [10:0]  turns_l,
  input  logic [4:0]   turn_log2,
  input  logic [5:0]   harmonic_last,
  input  logic [7:0]   threshold,
  input  logic [3:0]   shift_gain,
  input  logic [3:0]   shift_skew,
  input  logic [3:0]   shift_offset,
  input  logic [9:0]   empty_first,
  input  logic [10:0]  empty_count,
  input  logic         apply_request,
  input  logic         est_request,
  input  logic         est_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  est_addr,
  input  logic [31:0]  est_wdata,
  input  logic [3:0]   est_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         est_done,
  output logic [31:0]  est_rdata,
  output logic         busy,
  output logic         loader_busy,
  output logic         marker_error,
  output logic [15:0]  measure_count,
  output logic [7:0]   abort_count,
  output logic [3:0]   cfg_write,
  output logic [4:0]   cfg_addr,
  output logic [23:0]  cfg_data,
  output logic [2:0]   cfg_command,
  input  logic [3:0]   bin_valid,
  input  logic [127:0] bin_re,
  input  logic [127:0] bin_im,
  input  logic [3:0]   bin_busy,
  input  logic [3:0]   bin_ready,
  input  logic [3:0]   bin_error,
  input  logic         cor_marker
);

  typedef enum logic [5:0] {
    IDLE,
    CONFIG,
    CLEAR,
    ACCUMULATE,
    ACCUMULATE_WAIT,
    HARMONIC_FETCH,
    HARMONIC_WAIT,
    HARMONIC_TAKE,
    HARMONIC_CHECK,
    SETUP,
    SETUP_WAIT,
    SWEEP,
    SWEEP_WAIT,
    ROTATE,
    ROTATE_WAIT,
    BINS_READ,
    BINS_WAIT,
    BINS_SUM,
    BINS_ADD,
    SOLVE,
    SOLVE_WAIT,
    HARMONIC_NEXT,
    OFFSET_SWEEP,
    OFFSET_WAIT,
    AVERAGE,
    AVERAGE_WAIT,
    ROUND_LOAD,
    ROUND_SHIFT,
    ROUND_STORE,
    UPDATE_READ,
    UPDATE_SUM,
    UPDATE_WRITE,
    LOAD,
    LOAD_WAIT
  } state_t;

  typedef enum logic [2:0] {
    LOADER_IDLE,
    LOADER_COMMON,
    LOADER_READ,
    LOADER_WAIT,
    LOADER_TAPS,
    LOADER_COMMAND
  } loader_state_t;

  // Age of an apply command at which a marker shows it taken
  // The cfg_command flop reaches the partitions' inject register in 3 cycles, and the marker of the injecting sample
  // reaches cor_marker here 7 cycles after the window stage. A marker seen less than 10 cycles after the command can
  // therefore belong to a sample that passed the window before the partitions were armed. The other 3 cycles are margin.
  localparam logic [3:0] APPLY_CYCLES = 4'd13;

  // Entry registers of the partition results
  logic [3:0]         bin_valid_q;
  logic [31:0]        bin_re_q [4];
  logic [31:0]        bin_im_q [4];
  logic [3:0]         bin_busy_q;
  logic [3:0]         bin_ready_q;
  logic [3:0]         bin_error_q;

  // Coefficient banks
  logic [15:0]        bank_offset [2][4];
  logic [15:0]        bank_gain [2][4];
  logic [15:0]        bank_skew [2][4];

  // Measurement sequence
  state_t             state;
  logic               band_active;
  logic               band_known;
  logic               band_switch;
  logic               enable_abort;
  logic               abort_pending;
  logic               abort_issue;
  logic [7:0]         counter;
  logic [1:0]         lane;
  logic [5:0]         harmonic_index;
  logic [11:0]        harmonic_q;
  logic [10:0]        turns_q;
  logic [9:0]         first_q;
  logic [10:0]        empty_q;
  logic               balanced_q;
  logic [5:0]         harmonic_last_q;
  logic [23:0]        theta;
  logic [3:0]         valid_seen;
  logic               offset_valid;
  logic signed [23:0] offset_delta;
  logic signed [15:0] gain_delta;
  logic signed [15:0] skew_delta;
  logic [1:0]         round_field;
  logic [4:0]         round_count;
  logic signed [32:0] round_value;
  logic signed [32:0] round_input;
  logic [4:0]         round_amount;
  logic               gain_change;
  logic               measure_issue;
  logic               harmonic_skip;
  logic               empty_fits;
  logic [10:0]        turns_band;
  logic               bank_update;
  logic               bank_commit;
  logic [15:0]        held_offset [3];
  logic [15:0]        held_gain [3];
  logic [15:0]        held_skew [3];

  // Loader
  loader_state_t      loader_state;
  logic [2:0]         loader_count;
  logic [1:0]         loader_lane;
  logic [2:0]         loader_command;
  logic               loader_idle;
  logic               loader_start;
  logic               apply_pending;
  logic               apply_issue;
  logic               apply_waiting;
  logic [3:0]         apply_age;
  logic               load_free;
  logic               load_read;
  logic [7:0]         load_entry;
  logic [TAPS*16-1:0] load_taps;
  logic [15:0]        loader_common;

  // Register access
  logic               access_pending;
  logic               access_write;
  logic [15:2]        access_addr;
  logic [15:0]        access_wdata;
  logic [1:0]         access_strb;
  logic               access_issued;
  logic               access_bank;
  logic               access_table;
  logic               access_bins;
  logic               access_harmonic;
  logic               bank_serve;
  logic [15:0]        bank_field;
  logic [15:0]        bank_merged;
  logic               table_request;
  logic               table_done;
  logic [15:0]        table_rdata;
  logic               bins_issue;
  logic [2:0]         bins_pipe;

  // Harmonic lists
  logic               harmonics_enable;
  logic               harmonics_write;
  logic [7:0]         harmonics_address;
  logic [31:0]        harmonics_data;
  logic [31:0]        harmonics_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        harmonics_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               harmonics_issue;
  logic [2:0]         harmonics_pipe;

  // Bin sums
  logic               reset_copy_n;
  logic               bins_enable;
  logic               bins_write;
  logic [7:0]         bins_address;
  logic [63:0]        bins_data;
  logic [63:0]        bins_read_data;
  logic               bins_busy;
  logic [32:0]        sum_re;
  logic [32:0]        sum_im;
  logic [1:0]         bins_overflow;
  logic               bins_hold;

  // Arithmetic units
  logic               cordic_done;
  logic [31:0]        rotated_re;
  logic [31:0]        rotated_im;
  logic               solver_clear;
  logic               solver_setup;
  logic               solver_solve;
  logic               solver_average;
  logic               solver_done;
  logic               solver_read;
  logic [1:0]         solver_lane;
  logic [22:0]        step;
  logic               average_valid;
  logic [15:0]        average_gain;
  logic [15:0]        average_skew;

  // Update terms
  logic signed [24:0] offset_sum;
  logic signed [17:0] gain_sum;
  logic signed [16:0] skew_sum;
  logic [15:0]        offset_next;
  logic [15:0]        gain_next;
  logic [15:0]        skew_next;

  // Register the partition results on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= '0;
      bin_busy_q <= '0;
      bin_ready_q <= '0;
      bin_error_q <= '0;
      for (int i = 0; i < 4; i++) begin
        bin_re_q[i] <= '0;
        bin_im_q[i] <= '0;
      end
    end else begin
      bin_valid_q <= bin_valid;
      bin_busy_q <= bin_busy;
      bin_ready_q <= bin_ready;
      bin_error_q <= bin_error;
      for (int i = 0; i < 4; i++) begin
        bin_re_q[i] <= bin_re[32*i+:32];
        bin_im_q[i] <= bin_im[32*i+:32];
      end
    end
  end

  // Select the update step to round and its shift
  always_comb begin
    case (round_field)
      2'd0: begin
        round_input = offset_valid ? 33'($signed(bin_re_q[lane])) : '0;
        round_amount = 5'd8 + 5'(shift_offset);
      end
      2'd1: begin
        round_input = 33'($signed(average_gain));
        round_amount = 5'd2 + 5'(shift_gain);
      end
      default: begin
        round_input = 33'($signed(average_skew));
        round_amount = 5'(shift_skew);
      end
    endcase
  end

  // Detect a band switch and a cleared enable
  // Take the band as found in the first cycle after a reset, since the band register survives the sample reset alone.
  assign band_switch = band_known && (band != band_active);
  assign enable_abort = !cal_enable && (state inside {CONFIG, CLEAR, ACCUMULATE, ACCUMULATE_WAIT, HARMONIC_FETCH,
                                                      HARMONIC_WAIT, HARMONIC_TAKE, HARMONIC_CHECK, SETUP, SETUP_WAIT, SWEEP, SWEEP_WAIT, ROTATE,
                                                      ROTATE_WAIT, BINS_READ, BINS_WAIT, BINS_SUM, BINS_ADD, SOLVE, SOLVE_WAIT,
                                                      HARMONIC_NEXT, OFFSET_SWEEP, OFFSET_WAIT});
  assign turns_band = band_active ? turns_l : turns_h;

  // Let the sequence drive the partitions only while the loader is idle and no enable abort waits
  assign loader_idle = (loader_state == LOADER_IDLE);
  assign measure_issue = loader_idle && !abort_pending && (state inside {CONFIG, ACCUMULATE, SWEEP, OFFSET_SWEEP});

  // Abort the partitions at once for a band switch, which restarts the loader, but for a cleared enable only while the
  // loader is idle, so that the abort never takes the place of a load's write or command. The sequence itself aborts
  // at once. An enable abort that meets a load waits for its end, and the sequence's commands wait behind it.
  assign abort_issue = band_switch || (loader_idle && (enable_abort || abort_pending));

  // Skip harmonics that alias onto the turn
  assign harmonic_skip = (harmonic_q == '0) || (harmonic_q == 12'(turns_q)) || (harmonic_q >= 12'({turns_q, 1'b0}));
  assign empty_fits = (empty_q != '0) && (11'(first_q) + empty_q <= turns_q);

  // Add the rotated lane onto its bin
  assign sum_re = {bins_read_data[31], bins_read_data[31:0]} + {rotated_re[31], rotated_re};
  assign sum_im = {bins_read_data[63], bins_read_data[63:32]} + {rotated_im[31], rotated_im};

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic overflow);
    saturate = overflow ? {~value[31], {31{value[31]}}} : value;
  endfunction

  // Run one measurement after another
  always_ff @(posedge clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      state <= IDLE;
      band_active <= 1'b0;
      band_known <= 1'b0;
      counter <= '0;
      lane <= '0;
      harmonic_index <= '0;
      harmonic_q <= '0;
      turns_q <= '0;
      first_q <= '0;
      empty_q <= '0;
      balanced_q <= 1'b0;
      harmonic_last_q <= '0;
      theta <= '0;
      valid_seen <= '0;
      offset_valid <= 1'b0;
      round_field <= '0;
      round_count <= '0;
      round_value <= '0;
      offset_delta <= '0;
      gain_delta <= '0;
      skew_delta <= '0;
      gain_change <= 1'b0;
      offset_sum <= '0;
      gain_sum <= '0;
      skew_sum <= '0;
      marker_error <= 1'b0;
      measure_count <= '0;
      abort_count <= '0;
    end else begin
      marker_error <= 1'b0;
      if (!band_known) begin
        band_active <= band;
        band_known <= 1'b1;
      end else if (band_switch || enable_abort) begin
        band_active <= band;
        state <= IDLE;
        // Count a measurement whose bank is already updated as completed
        if (state inside {LOAD, LOAD_WAIT}) begin
          measure_count <= measure_count + 1'b1;
        end else if (state != IDLE) begin
          abort_count <= abort_count + 1'b1;
        end
      end else begin
        case (state)
          IDLE: begin
            counter <= '0;
            round_field <= '0;
            if (cal_enable) begin
              turns_q <= turns_band;
              first_q <= empty_first;
              empty_q <= empty_count;
              balanced_q <= fill_balanced;
              harmonic_last_q <= harmonic_last;
              offset_valid <= 1'b0;
              state <= CONFIG;
            end
          end

          // Turn settings, cleared bins, accumulation
          CONFIG: begin
            if (measure_issue) begin
              counter <= counter + 1'b1;
              if (counter == 8'd3) begin
                counter <= '0;
                state <= CLEAR;
              end
            end
          end
          CLEAR: begin
            counter <= counter + 1'b1;
            if (counter == 8'd255) begin
              state <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            if (measure_issue) begin
              counter <= '0;
              state <= ACCUMULATE_WAIT;
            end
          end
          ACCUMULATE_WAIT: begin
            if (counter != 8'd15) begin
              counter <= counter + 1'b1;
            end else if (bin_busy_q == '0) begin
              if (bin_error_q != '0 || bin_ready_q != '1) begin
                marker_error <= (bin_error_q != '0);
                abort_count <= abort_count + 1'b1;
                state <= IDLE;
              end else begin
                harmonic_index <= '0;
                state <= HARMONIC_FETCH;
              end
            end
          end

          // One harmonic of the band list
          HARMONIC_FETCH: begin
            counter <= '0;
            state <= HARMONIC_WAIT;
          end
          HARMONIC_WAIT: begin
            counter <= counter + 1'b1;
            if (counter == 8'd1) begin
              state <= HARMONIC_TAKE;
            end
          end
          HARMONIC_TAKE: begin
            harmonic_q <= harmonics_read_data[11:0];
            state <= HARMONIC_CHECK;
          end
          HARMONIC_CHECK: begin
            state <= harmonic_skip ? HARMONIC_NEXT : SETUP;
          end
          SETUP: begin
            state <= SETUP_WAIT;
          end
          SETUP_WAIT: begin
            if (solver_done) begin
              state <= SWEEP;
            end
          end
          SWEEP: begin
            valid_seen <= '0;
            lane <= '0;
            theta <= '0;
            if (measure_issue) begin
              state <= SWEEP_WAIT;
            end
          end
          SWEEP_WAIT: begin
            valid_seen <= valid_seen | bin_valid_q;
            if ((valid_seen | bin_valid_q) == '1) begin
              state <= ROTATE;
            end
          end

          // Rotate each lane and add it onto its bin
          ROTATE: begin
            state <= ROTATE_WAIT;
          end
          ROTATE_WAIT: begin
            if (cordic_done) begin
              state <= BINS_READ;
            end
          end
          BINS_READ: begin
            counter <= '0;
            state <= BINS_WAIT;
          end
          BINS_WAIT: begin
            counter <= counter + 1'b1;
            if (counter == 8'd1) begin
              state <= BINS_SUM;
            end
          end
          BINS_SUM: begin
            state <= BINS_ADD;
          end
          BINS_ADD: begin
            lane <= lane + 1'b1;
            theta <= theta - 24'(step);
            if (lane != 2'd3) begin
              state <= ROTATE;
            end else if (balanced_q) begin
              state <= SOLVE;
            end else begin
              state <= HARMONIC_NEXT;
            end
          end
          SOLVE: begin
            state <= SOLVE_WAIT;
          end
          SOLVE_WAIT: begin
            if (solver_done) begin
              state <= HARMONIC_NEXT;
            end
          end
          HARMONIC_NEXT: begin
            if (harmonic_index == harmonic_last_q) begin
              state <= empty_fits ? OFFSET_SWEEP : AVERAGE;
            end else begin
              harmonic_index <= harmonic_index + 1'b1;
              state <= HARMONIC_FETCH;
            end
            lane <= '0;
          end

          // Offsets from the empty buckets
          OFFSET_SWEEP: begin
            valid_seen <= '0;
            if (measure_issue) begin
              state <= OFFSET_WAIT;
            end
          end
          OFFSET_WAIT: begin
            valid_seen <= valid_seen | bin_valid_q;
            if ((valid_seen | bin_valid_q) == '1) begin
              offset_valid <= 1'b1;
              state <= AVERAGE;
            end
          end

          // Update the bank of the band, lane by lane, and write all lanes at once
          AVERAGE: begin
            state <= balanced_q ? AVERAGE_WAIT : ROUND_LOAD;
          end
          AVERAGE_WAIT: begin
            if (solver_done) begin
              state <= ROUND_LOAD;
            end
          end
          // Round the steps half up, shifting one bit per cycle
          // Use round_sh(v, s) = ((v >>> (s - 1)) + 1) >>> 1 for s > 0, so no constant 2^(s-1) is needed.
          ROUND_LOAD: begin
            round_value <= round_input;
            round_count <= round_amount;
            gain_change <= balanced_q && average_valid;
            state <= (round_amount == '0) ? ROUND_STORE : ROUND_SHIFT;
          end
          ROUND_SHIFT: begin
            round_count <= round_count - 1'b1;
            if (round_count != 5'd1) begin
              round_value <= round_value >>> 1;
            end else begin
              round_value <= (round_value + 33'sd1) >>> 1;
              state <= ROUND_STORE;
            end
          end
          ROUND_STORE: begin
            case (round_field)
              2'd0: offset_delta <= 24'(round_value);
              2'd1: gain_delta <= 16'(round_value);
              default: skew_delta <= 16'(round_value);
            endcase
            round_field <= round_field + 1'b1;
            state <= ROUND_LOAD;
            if (round_field == 2'd2) begin
              round_field <= '0;
              state <= UPDATE_READ;
            end
          end

          // Read, add and clamp in separate cycles
          UPDATE_READ: begin
            offset_sum <= 25'($signed(bank_offset[band_active][lane]));
            gain_sum <= {2'b0, bank_gain[band_active][lane]};
            skew_sum <= 17'($signed(bank_skew[band_active][lane]));
            state <= UPDATE_SUM;
          end
          UPDATE_SUM: begin
            offset_sum <= offset_sum + 25'(offset_delta);
            if (gain_change) begin
              gain_sum <= gain_sum - 18'(gain_delta);
              skew_sum <= skew_sum - 17'(skew_delta);
            end
            state <= UPDATE_WRITE;
          end
          UPDATE_WRITE: begin
            if (lane != 2'd3) begin
              lane <= lane + 1'b1;
              state <= AVERAGE;
            end else if (bank_commit) begin
              lane <= '0;
              state <= LOAD;
            end
          end

          // Load the updated bank into the partitions
          LOAD: begin
            if (load_free) begin
              state <= LOAD_WAIT;
            end
          end
          LOAD_WAIT: begin
            if (loader_idle) begin
              measure_count <= measure_count + 1'b1;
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

  assign busy = (state != IDLE);
  assign loader_busy = !loader_idle;

  // Clamp the new coefficients of the lane
  always_comb begin
    if (offset_sum > 25'sd32767) begin
      offset_next = 16'h7fff;
    end else if (offset_sum < -25'sd32768) begin
      offset_next = 16'h8000;
    end else begin
      offset_next = offset_sum[15:0];
    end
    if (gain_sum > 18'sd65535) begin
      gain_next = 16'hffff;
    end else if (gain_sum < 18'sd0) begin
      gain_next = 16'h0000;
    end else begin
      gain_next = gain_sum[15:0];
    end
    if (skew_sum > 17'sd32767) begin
      skew_next = 16'h7fff;
    end else if (skew_sum < -17'sd32768) begin
      skew_next = 16'h8000;
    end else begin
      skew_next = skew_sum[15:0];
    end
  end

  // Decode the forwarded register access
  assign access_bank = (access_addr[15:8] == 8'h02) && !access_addr[7];
  assign access_table = (access_addr[15:13] == 3'b100) && (access_addr[4:2] < 3'(TAPS));
  assign access_bins = (access_addr[15:11] == 5'b10100);
  assign access_harmonic = (access_addr[15:9] == 7'b0001000);

  // Hold software bank accesses from the first lane's read to the commit, so that the commit overwrites none
  assign bank_update = (state inside {UPDATE_READ, UPDATE_SUM, UPDATE_WRITE})
                    || ((lane != 2'd0) && (state inside {AVERAGE, AVERAGE_WAIT, ROUND_LOAD, ROUND_SHIFT, ROUND_STORE}));
  assign bank_serve = access_pending && access_bank && !bank_update;

  // Commit the bank while no load reads it and no band switch aborts the update
  assign bank_commit = (state == UPDATE_WRITE) && (lane == 2'd3) && loader_idle && !band_switch;

  // Issue memory accesses while the sequence leaves the macro free
  // Keep a software bin read from moving the address between the read of a bin and its write-back.
  assign table_request = access_pending && access_table && !access_issued;
  assign bins_busy = (state == CLEAR) || (state == BINS_READ) || (state == BINS_ADD) || solver_read;
  assign bins_hold = bins_busy || (state == BINS_WAIT) || (state == BINS_SUM);
  assign bins_issue = access_pending && access_bins && !access_write && !access_issued && !bins_hold;
  assign harmonics_issue = access_pending && access_harmonic && !access_issued && (state != HARMONIC_FETCH);

  // Read one bank field and merge the write strobes into it
  always_comb begin
    case (access_addr[3:2])
      2'd0: bank_field = bank_offset[access_addr[6]][access_addr[5:4]];
      2'd1: bank_field = bank_gain[access_addr[6]][access_addr[5:4]];
      2'd2: bank_field = bank_skew[access_addr[6]][access_addr[5:4]];
      default: bank_field = {8'b0, coefficient_index(bank_skew[access_addr[6]][access_addr[5:4]][15:8])};
    endcase
    bank_merged[7:0] = access_strb[0] ? access_wdata[7:0] : bank_field[7:0];
    bank_merged[15:8] = access_strb[1] ? access_wdata[15:8] : bank_field[15:8];
  end

  function automatic logic [7:0] coefficient_index(input logic [7:0] skew_high);
    coefficient_index = {~skew_high[7], skew_high[6:0]};
  endfunction

  // Hold the new coefficients of lanes 0 to 2 until the commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        held_offset[i] <= '0;
        held_gain[i] <= '0;
        held_skew[i] <= '0;
      end
    end else if ((state == UPDATE_WRITE) && (lane != 2'd3)) begin
      held_offset[lane] <= offset_next;
      held_gain[lane] <= gain_next;
      held_skew[lane] <= skew_next;
    end
  end

  // Keep the banks, cleared to identity by the sample reset only
  always_ff @(posedge clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) begin
          bank_offset[b][i] <= '0;
          bank_gain[b][i] <= GAIN_UNITY;
          bank_skew[b][i] <= '0;
        end
      end
    end else if (bank_commit) begin
      for (int i = 0; i < 3; i++) begin
        bank_offset[band_active][i] <= held_offset[i];
        bank_gain[band_active][i] <= held_gain[i];
        bank_skew[band_active][i] <= held_skew[i];
      end
      bank_offset[band_active][3] <= offset_next;
      bank_gain[band_active][3] <= gain_next;
      bank_skew[band_active][3] <= skew_next;
    end else if (bank_serve && access_write) begin
      case (access_addr[3:2])
        2'd0: bank_offset[access_addr[6]][access_addr[5:4]] <= bank_merged;
        2'd1: bank_gain[access_addr[6]][access_addr[5:4]] <= bank_merged;
        2'd2: bank_skew[access_addr[6]][access_addr[5:4]] <= bank_merged;
        default: ;
      endcase
    end
  end

  // Answer the forwarded register access
  always_ff @(posedge clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_strb <= '0;
      access_issued <= 1'b0;
      bins_pipe <= '0;
      harmonics_pipe <= '0;
      est_done <= 1'b0;
      est_rdata <= '0;
    end else begin
      est_done <= 1'b0;
      bins_pipe <= {bins_pipe[1:0], bins_issue};
      harmonics_pipe <= {harmonics_pipe[1:0], harmonics_issue};
      if (est_request) begin
        access_pending <= 1'b1;
        access_write <= est_write;
        access_addr <= est_addr[15:2];
        access_wdata <= est_wdata[15:0];
        access_strb <= est_strb[1:0];
        access_issued <= 1'b0;
      end else if (access_pending) begin
        if (access_bank) begin
          if (bank_serve) begin
            access_pending <= 1'b0;
            est_done <= 1'b1;
            est_rdata <= access_write ? '0 : {16'b0, bank_field};
          end
        end else if (access_table) begin
          access_issued <= 1'b1;
          if (table_done) begin
            access_pending <= 1'b0;
            est_done <= 1'b1;
            est_rdata <= access_write ? '0 : {16'b0, table_rdata};
          end
        end else if (access_harmonic) begin
          if (harmonics_issue) begin
            access_issued <= 1'b1;
          end
          if (harmonics_pipe[2]) begin
            access_pending <= 1'b0;
            est_done <= 1'b1;
            est_rdata <= access_write ? '0 : {20'b0, harmonics_read_data[11:0]};
          end
        end else if (access_bins && !access_write) begin
          if (bins_issue) begin
            access_issued <= 1'b1;
          end
          if (bins_pipe[2]) begin
            access_pending <= 1'b0;
            est_done <= 1'b1;
            est_rdata <= access_addr[2] ? bins_read_data[63:32] : bins_read_data[31:0];
          end
        end else begin
          access_pending <= 1'b0;
          est_done <= 1'b1;
          est_rdata <= '0;
        end
      end
    end
  end

  // Keep a registered copy of the reset for the macro inputs
  always_ff @(posedge clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      reset_copy_n <= 1'b0;
    end else begin
      reset_copy_n <= 1'b1;
    end
  end

  // Drive the bin-sum macro from flops without asynchronous reset
  always_ff @(posedge clk) begin
    if (!reset_copy_n) begin
      bins_enable <= 1'b0;
      bins_write <= 1'b0;
      bins_address <= '0;
      bins_data <= '0;
      bins_overflow <= '0;
    end else begin
      bins_enable <= bins_busy || bins_issue;
      bins_write <= (state == CLEAR) || (state == BINS_ADD);
      if (state == CLEAR) begin
        bins_address <= counter;
        bins_data <= '0;
      end else if (state == BINS_READ) begin
        bins_address <= {harmonic_index, lane};
      end else if (state == BINS_SUM) begin
        bins_data <= {sum_im[31:0], sum_re[31:0]};
        bins_overflow <= {sum_im[32] != sum_im[31], sum_re[32] != sum_re[31]};
      end else if (state == BINS_ADD) begin
        bins_data <= {saturate(bins_data[63:32], bins_overflow[1]), saturate(bins_data[31:0], bins_overflow[0])};
      end else if (solver_read) begin
        bins_address <= {harmonic_index, solver_lane};
      end else if (bins_issue) begin
        bins_address <= access_addr[10:3];
      end
    end
  end

  tic_sram_1p_256x64 u_bins (
    .clk        (clk),
    .enable     (bins_enable),
    .write      (bins_write),
    .address    (bins_address),
    .write_data (bins_data),
    .write_mask ('1),
    .read_data  (bins_read_data)
  );

  // Drive the harmonic list macro from flops without asynchronous reset
  always_ff @(posedge clk) begin
    if (!reset_copy_n) begin
      harmonics_enable <= 1'b0;
      harmonics_write <= 1'b0;
      harmonics_address <= '0;
      harmonics_data <= '0;
      harmonics_mask <= '0;
    end else begin
      harmonics_enable <= (state == HARMONIC_FETCH) || harmonics_issue;
      harmonics_write <= (state != HARMONIC_FETCH) && access_write;
      if (state == HARMONIC_FETCH) begin
        harmonics_address <= {1'b0, band_active, harmonic_index};
      end else if (harmonics_issue) begin
        harmonics_address <= {1'b0, access_addr[8], access_addr[7:2]};
        harmonics_data <= {20'b0, access_wdata[11:0]};
        harmonics_mask <= {{24{access_strb[1]}}, {8{access_strb[0]}}};
      end
    end
  end

  tic_sram_1p_256x32 u_harmonics (
    .clk        (clk),
    .enable     (harmonics_enable),
    .write      (harmonics_write),
    .address    (harmonics_address),
    .write_data (harmonics_data),
    .write_mask (harmonics_mask),
    .read_data  (harmonics_read_data)
  );

  tic_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (state == ROTATE),
    .x_in   (bin_re_q[lane]),
    .y_in   (bin_im_q[lane]),
    .angle  (theta),
    .done   (cordic_done),
    .x_out  (rotated_re),
    .y_out  (rotated_im)
  );

  // Start and clear the solver from flops, as these strobes reach every solver register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_clear <= 1'b0;
      solver_setup <= 1'b0;
      solver_solve <= 1'b0;
      solver_average <= 1'b0;
    end else begin
      solver_clear <= band_known && (state == IDLE) && cal_enable && !band_switch;
      solver_setup <= (state == SETUP);
      solver_solve <= (state == SOLVE);
      solver_average <= (state == AVERAGE) && balanced_q;
    end
  end

  tic_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (solver_clear),
    .setup_start   (solver_setup),
    .harmonic      (harmonic_q),
    .turns         (turns_q),
    .solve_start   (solver_solve),
    .threshold     (threshold),
    .bin_read      (solver_read),
    .bin_lane      (solver_lane),
    .bin_data      (bins_read_data),
    .average_start (solver_average),
    .done          (solver_done),
    .step          (step),
    .average_valid (average_valid),
    .average_gain  (average_gain),
    .average_skew  (average_skew)
  );

  // Start a load for a band switch, a measurement or a software apply
  // Keep a software apply out of the bank update, so that it loads the bank as it stood before the update or after it.
  assign load_free = loader_idle && !apply_waiting && (apply_age == APPLY_CYCLES);
  assign loader_start = load_free && band_known && !band_switch
                     && ((state == LOAD) || (apply_pending && !(state inside {CONFIG, ACCUMULATE, SWEEP, OFFSET_SWEEP,
                                                                              AVERAGE, AVERAGE_WAIT, ROUND_LOAD,
                                                                              ROUND_SHIFT, ROUND_STORE, UPDATE_READ,
                                                                              UPDATE_SUM, UPDATE_WRITE})));
  assign apply_issue = (loader_state == LOADER_COMMAND) && !band_switch;
  assign load_read = (loader_state == LOADER_READ);
  assign load_entry = coefficient_index(bank_skew[band_active][loader_lane][15:8]);
  assign loader_common = loader_count[2] ? bank_gain[band_active][loader_count[1:0]]
                                         : bank_offset[band_active][loader_count[1:0]];

  // Step through offsets, gains and each lane's taps
  always_ff @(posedge clk or negedge rst_edge_n) begin
    if (!rst_edge_n) begin
      loader_state <= LOADER_IDLE;
      loader_count <= '0;
      loader_lane <= '0;
      loader_command <= CMD_NONE;
      apply_pending <= 1'b0;
      apply_waiting <= 1'b0;
      apply_age <= APPLY_CYCLES;
      abort_pending <= 1'b0;
    end else begin
      if (apply_request) begin
        apply_pending <= 1'b1;
      end

      // Hold an enable abort that meets a load until the configuration port issues it
      if (abort_issue) begin
        abort_pending <= 1'b0;
      end else if (enable_abort) begin
        abort_pending <= 1'b1;
      end

      // Hold the next load until the partitions have taken the armed apply, so that no load rewrites a shadow set early
      // The age runs after APPLY_NOW as well. Its inject can be held two cycles behind a marker's inject, and a load
      // started at once would reach the shadow sets first.
      if (apply_issue) begin
        apply_age <= '0;
      end else if (apply_age != APPLY_CYCLES) begin
        apply_age <= apply_age + 1'b1;
      end
      if (band_switch) begin
        apply_waiting <= 1'b0;
      end else if (apply_issue) begin
        apply_waiting <= (loader_command == CMD_APPLY_MARKER);
      end else if (cor_marker && (apply_age == APPLY_CYCLES)) begin
        apply_waiting <= 1'b0;
      end

      if (band_switch) begin
        loader_state <= LOADER_COMMON;
        loader_count <= '0;
        loader_lane <= '0;
        loader_command <= CMD_APPLY_NOW;
        apply_pending <= 1'b0;
      end else if (loader_start) begin
        loader_state <= LOADER_COMMON;
        loader_count <= '0;
        loader_lane <= '0;
        loader_command <= CMD_APPLY_MARKER;
        apply_pending <= apply_request;
      end else begin
        case (loader_state)
          LOADER_COMMON: begin
            loader_count <= loader_count + 1'b1;
            if (loader_count == 3'd7) begin
              loader_state <= LOADER_READ;
            end
          end
          LOADER_READ: begin
            loader_count <= '0;
            loader_state <= LOADER_WAIT;
          end
          LOADER_WAIT: begin
            loader_count <= loader_count + 1'b1;
            if (loader_count == 3'd1) begin
              loader_count <= '0;
              loader_state <= LOADER_TAPS;
            end
          end
          LOADER_TAPS: begin
            loader_count <= loader_count + 1'b1;
            if (loader_count == 3'(TAPS - 1)) begin
              loader_lane <= loader_lane + 1'b1;
              loader_state <= (loader_lane == 2'd3) ? LOADER_COMMAND : LOADER_READ;
            end
          end
          LOADER_COMMAND: begin
            loader_state <= LOADER_IDLE;
          end
          default: begin
            loader_state <= LOADER_IDLE;
          end
        endcase
      end
    end
  end

  tic_delay_table u_delay_table (
    .clk            (clk),
    .rst_n          (rst_edge_n),
    .load_hold      (!loader_idle),
    .load_read      (load_read),
    .load_entry     (load_entry),
    .load_taps      (load_taps),
    .access_request (table_request),
    .access_write   (access_write),
    .access_entry   (access_addr[12:5]),
    .access_tap     (access_addr[4:2]),
    .access_data    (access_wdata),
    .access_strb    (access_strb),
    .access_done    (table_done),
    .access_rdata   (table_rdata)
  );

  // Drive the partition configuration port from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
      cfg_command <= CMD_NONE;
    end else begin
      cfg_write <= '0;
      cfg_command <= CMD_NONE;
      if (abort_issue) begin
        cfg_command <= CMD_ABORT;
      end else if (loader_state == LOADER_COMMON) begin
        cfg_write <= '1;
        cfg_addr <= {2'b0, loader_count};
        cfg_data <= {8'b0, loader_common};
      end else if (loader_state == LOADER_TAPS) begin
        cfg_write <= 4'(1 << loader_lane);
        cfg_addr <= CFG_TAP + 5'(loader_count);
        cfg_data <= {8'b0, load_taps[16*loader_count+:16]};
      end else if (loader_state == LOADER_COMMAND) begin
        cfg_command <= loader_command;
      end else if (measure_issue) begin
        case (state)
          CONFIG: begin
            cfg_write <= '1;
            cfg_addr <= CFG_BUCKETS + 5'(counter[1:0]);
            case (counter[1:0])
              2'd0: cfg_data <= 24'(turns_q);
              2'd1: cfg_data <= 24'(turn_log2);
              2'd2: cfg_data <= 24'(first_q);
              default: cfg_data <= 24'(empty_q);
            endcase
          end
          ACCUMULATE: begin
            cfg_command <= CMD_ACCUMULATE;
          end
          SWEEP: begin
            cfg_command <= CMD_SWEEP;
            cfg_data <= {step[21:0], 2'b0};
          end
          default: begin
            cfg_command <= CMD_SWEEP_EMPTY;
          end
        endcase
      end
    end
  end

endmodule
