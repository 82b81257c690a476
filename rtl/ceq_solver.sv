// Channel estimate and equalizer solver

module ceq_solver
  import ceq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [3:0]       job_subcarrier,
  input  logic [3:0]       job_pass,
  input  logic [6:0]       job_symbols,
  input  logic [3:0][3:0]  job_shift,
  input  logic [3:0][2:0]  job_bits,
  output logic             mat_req,
  output logic             mat_write,
  output logic [7:0]       mat_addr,
  output logic [127:0]     mat_wdata,
  input  logic             mat_grant,
  input  logic [127:0]     mat_rdata,
  output logic             scratch_read_enable,
  output logic [5:0]       scratch_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      scratch_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             scratch_write_enable,
  output logic [5:0]       scratch_write_address,
  output logic [63:0]      scratch_write_data,
  output logic             est_valid,
  input  logic             est_ready,
  output logic [255:0]     est_data,
  output logic             done_valid,
  output logic [3:0]       done_subcarrier,
  output logic             done_singular
);

  // Round half to even by a signed shift, then saturate to 14 bits
  function automatic logic [13:0] round_saturate14(input logic signed [18:0] value, input logic signed [8:0] amount);
    logic signed [33:0] wide;
    logic signed [18:0] quotient;
    logic [19:0]        remainder;
    logic [19:0]        half;
    logic [4:0]         places;
    if (amount <= 0) begin
      places = (amount < -9'sd15) ? 5'd15 : 5'(-amount);
      wide = 34'(value) <<< places;
    end else begin
      places = (amount > 9'sd20) ? 5'd20 : 5'(amount);
      quotient = value >>> places;
      remainder = 20'(value) & ((20'd1 << places) - 20'd1);
      half = 20'd1 << (places - 5'd1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        wide = 34'(quotient) + 34'sd1;
      end else begin
        wide = 34'(quotient);
      end
    end
    if (wide > 34'sd8191) begin
      return 14'h1fff;
    end else if (wide < -34'sd8192) begin
      return 14'h2000;
    end else begin
      return wide[13:0];
    end
  endfunction

  // Loader
  logic              loader_busy;
  logic              loader_request;
  logic [7:0]        loader_address;
  logic              loader_grant;
  logic              engine_a_idle;
  logic              engine_a_start;
  logic              engine_a_skip;
  logic [9:0]        fill_a_upper_enable;
  logic [9:0][35:0]  fill_a_upper_value;
  logic [15:0]       fill_a_row_enable;
  logic [15:0][35:0] fill_a_row_value;
  logic [3:0]        loader_subcarrier;
  logic [3:0]        loader_pass;
  logic [3:0][3:0]   loader_shift;
  logic [3:0][2:0]   loader_bits;
  logic [5:0]        loader_gram_shift;
  logic [5:0]        loader_cross_shift;
  logic [1:0]        loader_slot;

  ceq_solver_loader u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_subcarrier    (job_subcarrier),
    .job_pass          (job_pass),
    .job_symbols       (job_symbols),
    .job_shift         (job_shift),
    .job_bits          (job_bits),
    .busy              (loader_busy),
    .read_request      (loader_request),
    .read_address      (loader_address),
    .read_grant        (loader_grant),
    .read_data         (mat_rdata),
    .engine_idle       (engine_a_idle),
    .engine_start      (engine_a_start),
    .engine_skip       (engine_a_skip),
    .fill_upper_enable (fill_a_upper_enable),
    .fill_upper_value  (fill_a_upper_value),
    .fill_row_enable   (fill_a_row_enable),
    .fill_row_value    (fill_a_row_value),
    .subcarrier        (loader_subcarrier),
    .pass              (loader_pass),
    .shift             (loader_shift),
    .bits              (loader_bits),
    .gram_shift        (loader_gram_shift),
    .cross_shift       (loader_cross_shift),
    .slot              (loader_slot)
  );

  // Estimate engine
  logic              engine_a_busy;
  logic              engine_a_finished;
  logic              engine_a_failed;
  logic              engine_a_release;
  logic [15:0][35:0] engine_a_rows;
  logic [3:0][5:0]   engine_a_column_shift;
  logic              normalized_valid;
  logic [3:0]        normalized_index;
  logic [35:0]       normalized_value;

  ceq_solver_engine #(
    .NORMALIZE_TAIL (1'b1),
    .GRAM_HEAD      (1'b0)
  ) u_engine_estimate (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_upper_enable (fill_a_upper_enable),
    .fill_upper_value  (fill_a_upper_value),
    .fill_row_enable   (fill_a_row_enable),
    .fill_row_value    (fill_a_row_value),
    .start             (engine_a_start),
    .skip              (engine_a_skip),
    .release_result    (engine_a_release),
    .hold_final        (1'b0),
    .busy              (engine_a_busy),
    .finished          (engine_a_finished),
    .failed            (engine_a_failed),
    .rows              (engine_a_rows),
    .column_shift      (engine_a_column_shift),
    .gram_shift        (),
    .final_valid       (normalized_valid),
    .final_index       (normalized_index),
    .final_value       (normalized_value)
  );

  assign engine_a_idle = !engine_a_busy && !engine_a_finished;

  // Hold the job of the estimate engine
  logic [3:0]      a_subcarrier;
  logic [3:0]      a_pass;
  logic [3:0][3:0] a_shift;
  logic [3:0][2:0] a_bits;
  logic [5:0]      a_gram_shift;
  logic [5:0]      a_cross_shift;
  logic [1:0]      a_slot;

  always_ff @(posedge clk) begin
    if (engine_a_start) begin
      a_subcarrier <= loader_subcarrier;
      a_pass <= loader_pass;
      a_shift <= loader_shift;
      a_bits <= loader_bits;
      a_gram_shift <= loader_gram_shift;
      a_cross_shift <= loader_cross_shift;
      a_slot <= loader_slot;
    end
  end

  // Exponents of the estimate, per stream
  logic signed [7:0] estimate_exponent [4];
  logic signed [7:0] estimate_clamped [4];
  logic signed [8:0] estimate_rounding [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      estimate_exponent[s] = 8'($signed(a_cross_shift)) - 8'($signed(a_gram_shift)) + 8'($signed(engine_a_column_shift[s])) - 8'(a_bits[s]) - 8'sd4;
      if (estimate_exponent[s] < -8'sd16) begin
        estimate_clamped[s] = -8'sd16;
      end else if (estimate_exponent[s] > 8'sd15) begin
        estimate_clamped[s] = 8'sd15;
      end else begin
        estimate_clamped[s] = estimate_exponent[s];
      end
      estimate_rounding[s] = 9'sd4 + 9'(estimate_clamped[s]) - 9'(estimate_exponent[s]);
    end
  end

  // Keep the rounded estimate in the scratch, one entry a word
  logic        estimate_valid;
  logic [3:0]  estimate_index;
  logic [35:0] estimate_value;
  logic [13:0] mantissa_i;
  logic [13:0] mantissa_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= normalized_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normalized_valid) begin
      estimate_index <= normalized_index;
      estimate_value <= normalized_value;
    end
  end

  // Settle the rounding shifts a cycle ahead, since the columns are final long before the first entry
  logic signed [8:0] estimate_rounding_held [4];

  always_ff @(posedge clk) begin
    estimate_rounding_held <= estimate_rounding;
  end

  assign mantissa_i = round_saturate14(19'($signed(estimate_value[17:0])), estimate_rounding_held[estimate_index[1:0]]);
  assign mantissa_q = round_saturate14(19'($signed(estimate_value[35:18])), estimate_rounding_held[estimate_index[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_write_enable <= 1'b0;
    end else begin
      scratch_write_enable <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      scratch_write_address <= {a_slot, estimate_index};
      scratch_write_data <= {36'd0, mantissa_q, mantissa_i};
    end
  end

  // Equalizer engine
  logic              engine_b_busy;
  logic              engine_b_finished;
  logic              engine_b_failed;
  logic [4:0]        engine_b_gram_shift;
  logic              engine_b_release;
  logic              engine_b_start;
  logic              handoff;
  logic              row_hold;
  logic              solution_valid;
  logic [3:0]        solution_index;
  logic [35:0]       solution_value;

  assign handoff = engine_a_finished && !engine_b_busy && !engine_b_finished;
  assign engine_a_release = handoff;
  assign engine_b_start = handoff;

  ceq_solver_engine #(
    .NORMALIZE_TAIL (1'b0),
    .GRAM_HEAD      (1'b1)
  ) u_engine_equalizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_upper_enable (10'd0),
    .fill_upper_value  ('0),
    .fill_row_enable   ({16{handoff}}),
    .fill_row_value    (engine_a_rows),
    .start             (engine_b_start),
    .skip              (engine_a_failed),
    .release_result    (engine_b_release),
    .hold_final        (row_hold),
    .busy              (engine_b_busy),
    .finished          (engine_b_finished),
    .failed            (engine_b_failed),
    .rows              (),
    .column_shift      (),
    .gram_shift        (engine_b_gram_shift),
    .final_valid       (solution_valid),
    .final_index       (solution_index),
    .final_value       (solution_value)
  );

  // Hold the job of the equalizer engine
  logic [3:0]             b_subcarrier;
  logic [3:0]             b_pass;
  logic [1:0]             b_slot;
  logic                   b_estimate_zero;
  logic                   b_estimate_singular;
  logic [3:0][4:0]        b_exponent;
  logic signed [8:0]      b_scale [4];

  always_ff @(posedge clk) begin
    if (handoff) begin
      b_subcarrier <= a_subcarrier;
      b_pass <= a_pass;
      b_slot <= a_slot;
      b_estimate_zero <= engine_a_failed;
      b_estimate_singular <= engine_a_failed;
      for (int s = 0; s < 4; s++) begin
        b_exponent[s] <= engine_a_failed ? 5'd0 : estimate_clamped[s][4:0];
        b_scale[s] <= 9'sd8 - 9'($signed(a_cross_shift)) + 9'($signed(a_gram_shift))
          - 9'($signed(engine_a_column_shift[s])) + 9'(a_bits[s]) + 9'(a_shift[s]);
      end
    end
  end

  // Result stage
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_READ,
    OUT_OFFER,
    OUT_DONE
  } out_state_t;

  out_state_t      out_state;
  logic            solution_complete;
  logic            out_half;
  logic [3:0]      out_read_count;
  logic            out_returning;
  logic [2:0]      out_returning_entry;
  logic [3:0]      out_subcarrier;
  logic [3:0]      out_pass;
  logic [1:0]      out_slot;
  logic            out_zero;
  logic            out_singular;
  logic [3:0][4:0] out_exponent;
  logic [7:0][27:0] out_entries;

  // Round each coefficient as the second solve finishes it, and write each row once it is whole
  logic        solution_held;
  logic [3:0]  solution_held_index;
  logic [35:0] solution_held_value;
  logic        coefficient_valid;
  logic [3:0]  coefficient_index;
  logic [27:0] coefficient;
  logic        writer_request;
  logic        writer_grant;
  logic [1:0]  writer_row;
  logic [13:0] coefficient_i;
  logic [13:0] coefficient_q;
  logic signed [8:0] coefficient_amount;
  logic signed [8:0] coefficient_shift [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      coefficient_shift[s] <= 9'(engine_b_gram_shift) - b_scale[s];
    end
  end

  assign coefficient_amount = coefficient_shift[solution_held_index[1:0]];
  assign coefficient_i = round_saturate14(19'($signed(solution_held_value[17:0])), coefficient_amount);
  assign coefficient_q = round_saturate14(-19'($signed(solution_held_value[35:18])), coefficient_amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solution_held <= 1'b0;
      coefficient_valid <= 1'b0;
      writer_request <= 1'b0;
    end else begin
      solution_held <= solution_valid;
      coefficient_valid <= solution_held;
      if (coefficient_valid && coefficient_index[3:2] == 2'd3) begin
        writer_request <= 1'b1;
      end else if (writer_grant) begin
        writer_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solution_valid) begin
      solution_held_index <= solution_index;
      solution_held_value <= solution_value;
    end
    if (solution_held) begin
      coefficient_index <= solution_held_index;
      coefficient <= {coefficient_q, coefficient_i};
    end
    if (coefficient_valid) begin
      case (coefficient_index[3:2])
        2'd0: mat_wdata[27:0] <= coefficient;
        2'd1: mat_wdata[55:28] <= coefficient;
        2'd2: mat_wdata[83:56] <= coefficient;
        default: mat_wdata[111:84] <= coefficient;
      endcase
      mat_wdata[127:112] <= '0;
      writer_row <= coefficient_index[1:0];
    end
  end

  // Hold the next row's last step while this row is closing or waiting for its write
  logic row_closing;

  assign row_closing = (solution_valid && solution_index[3:2] == 2'd3)
    || (solution_held && solution_held_index[3:2] == 2'd3)
    || (coefficient_valid && coefficient_index[3:2] == 2'd3);
  assign row_hold = writer_request || row_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      out_returning <= 1'b0;
    end else begin
      out_returning <= scratch_read_enable;
      case (out_state)
        OUT_IDLE: begin
          if (solution_complete) begin
            out_half <= 1'b0;
            out_read_count <= 4'd0;
            out_state <= OUT_READ;
          end
        end
        OUT_READ: begin
          if (out_read_count == 4'd8 && !out_returning) begin
            out_state <= OUT_OFFER;
          end else if (out_read_count != 4'd8) begin
            out_read_count <= out_read_count + 4'd1;
          end
        end
        OUT_OFFER: begin
          if (est_ready) begin
            out_read_count <= 4'd0;
            out_half <= 1'b1;
            out_state <= out_half ? OUT_DONE : OUT_READ;
          end
        end
        OUT_DONE: begin
          out_state <= OUT_IDLE;
        end
        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  // Release the equalizer engine once its rows are written or skipped
  assign solution_complete = out_state == OUT_IDLE && engine_b_finished && !writer_request && !solution_held && !coefficient_valid;
  assign engine_b_release = solution_complete;

  always_ff @(posedge clk) begin
    if (solution_complete) begin
      out_subcarrier <= b_subcarrier;
      out_pass <= b_pass;
      out_slot <= b_slot;
      out_zero <= b_estimate_zero;
      out_singular <= b_estimate_singular || engine_b_failed;
      out_exponent <= b_exponent;
    end
    if (scratch_read_enable) begin
      out_returning_entry <= out_read_count[2:0];
    end
    if (out_returning) begin
      out_entries[out_returning_entry] <= out_zero ? 28'd0 : scratch_read_data[27:0];
    end
  end

  assign scratch_read_enable = out_state == OUT_READ && out_read_count != 4'd8;
  assign scratch_read_address = {out_slot, out_half, out_read_count[2:0]};

  // Estimate beat
  always_comb begin
    est_data = '0;
    est_data[223:0] = out_entries;
    est_data[227:224] = out_subcarrier;
    est_data[231:228] = out_pass;
    est_data[232] = out_half;
    est_data[233] = out_singular;
    est_data[253:234] = out_exponent;
  end

  assign est_valid = out_state == OUT_OFFER;
  assign done_valid = out_state == OUT_DONE;
  assign done_subcarrier = out_subcarrier;
  assign done_singular = out_singular;

  // Share the matrix store port, keeping a request until it is granted
  logic lock_valid;
  logic lock_writer;
  logic owner_writer;

  assign owner_writer = lock_valid ? lock_writer : writer_request;
  assign mat_req = owner_writer ? writer_request : loader_request;
  assign mat_write = owner_writer;
  assign mat_addr = owner_writer ? {b_subcarrier, 2'b00, writer_row} : loader_address;
  assign writer_grant = mat_grant && owner_writer && writer_request;
  assign loader_grant = mat_grant && !owner_writer && loader_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_writer <= 1'b0;
    end else begin
      lock_valid <= mat_req && !mat_grant;
      lock_writer <= owner_writer;
    end
  end

  assign active = job_valid || loader_busy || engine_a_busy || engine_a_finished || engine_b_busy || engine_b_finished
    || out_state != OUT_IDLE;

endmodule
