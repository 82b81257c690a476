// Solver factorization and substitution engine

module ceq_solver_engine #(
  parameter bit NORMALIZE_TAIL = 1'b0,
  parameter bit GRAM_HEAD = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [9:0]        fill_upper_enable,
  input  logic [9:0][35:0]  fill_upper_value,
  input  logic [15:0]       fill_row_enable,
  input  logic [15:0][35:0] fill_row_value,
  input  logic              start,
  input  logic              skip,
  input  logic              release_result,
  input  logic              hold_final,
  output logic              busy,
  output logic              finished,
  output logic              failed,
  output logic [15:0][35:0] rows,
  output logic [3:0][5:0]   column_shift,
  output logic [4:0]        gram_shift,
  output logic              final_valid,
  output logic [3:0]        final_index,
  output logic [35:0]       final_value
);

  localparam logic [1:0] KIND_MSUB = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_GRAM = 2'd2;

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CONJ_FIRST = 2'd1;
  localparam logic [1:0] MODE_CONJ_SECOND = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    GRAM_DIAGONAL,
    GRAM_OFF,
    ROW_SHIFT,
    ROW_SCALE,
    UPDATE,
    FORWARD_SCALE,
    FORWARD_MSUB,
    BACK_SCALE,
    BACK_MSUB,
    DRAIN,
    NORMALIZE,
    NORMALIZE_DRAIN,
    FINISH
  } phase_t;

  // Index of an upper entry (s, u), s <= u, after the 16 row entries
  function automatic logic [4:0] upper_index(input logic [1:0] s, input logic [1:0] u);
    case (s)
      2'd0: return 5'd16 + 5'(u);
      2'd1: return 5'd19 + 5'(u);
      2'd2: return 5'd21 + 5'(u);
      default: return 5'd25;
    endcase
  endfunction

  localparam int DIAGONAL [4] = '{0, 4, 7, 9};

  function automatic logic [4:0] row_index(input logic [1:0] a, input logic [1:0] t);
    return {1'b0, a, t};
  endfunction

  function automatic logic [5:0] bit_length40(input logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [4:0] bit_length18(input logic [17:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [17:0] magnitude18(input logic [17:0] value);
    return value[17] ? 18'(-value) : value;
  endfunction

  phase_t phase;
  logic [1:0] step;
  logic [1:0] inner;
  logic [1:0] outer;
  logic [1:0] column;
  logic [1:0] pivot_step;
  logic       pivot_armed;
  logic       aborting;
  logic       committing;
  logic       final_held;

  logic [25:0][35:0] entry;
  logic [25:0]       pending;
  logic [3:0][17:0]  diagonal_original;
  logic [3:0][16:0]  reciprocal;
  logic [3:0][3:0]   reciprocal_exponent;
  logic [3:0]        reciprocal_valid;
  logic [3:0][17:0]  column_max;
  logic [3:0][39:0]  gram_diagonal;

  assign rows = entry[15:0];

  // Root unit
  logic        root_start;
  logic        root_busy;
  logic        root_done;
  logic        root_failed;
  logic [16:0] root_reciprocal;
  logic [3:0]  root_exponent;

  ceq_solver_root u_root (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (root_start),
    .pivot      (entry[upper_index(pivot_step, pivot_step)][17:0]),
    .diagonal   (diagonal_original[pivot_step]),
    .busy       (root_busy),
    .done       (root_done),
    .failed     (root_failed),
    .reciprocal (root_reciprocal),
    .exponent   (root_exponent)
  );

  // Start each pivot's root as soon as its last update is written
  assign root_start = pivot_armed && !root_busy && !pending[upper_index(pivot_step, pivot_step)] && !aborting;

  // Decode the operation at the current position
  logic        op_present;
  logic [1:0]  op_kind;
  logic [1:0]  op_mode;
  logic [4:0]  op_destination;
  logic [4:0]  op_first_source;
  logic [4:0]  op_second_source;
  logic        op_second_is_entry;
  logic        op_second_is_unit;
  logic        op_needs_reciprocal;
  logic        op_first;
  logic        op_last;
  logic        op_flag;
  logic [4:0]  op_shift;
  logic        op_writes;
  logic [4:0]  normalize_shift;

  // A column of zeros takes any shift, so the one for shH = -17 is replaced by 0
  assign normalize_shift = column_max[column] == '0 ? 5'd0 : 5'(6'd16 + column_shift[column]);

  always_comb begin
    op_present = 1'b0;
    op_kind = KIND_MSUB;
    op_mode = MODE_PLAIN;
    op_destination = 5'd0;
    op_first_source = 5'd0;
    op_second_source = 5'd0;
    op_second_is_entry = 1'b1;
    op_second_is_unit = 1'b0;
    op_needs_reciprocal = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_flag = 1'b0;
    op_shift = 5'd16 - 5'(reciprocal_exponent[step]);
    op_writes = 1'b1;
    case (phase)
      FORWARD_MSUB: begin
        op_present = 1'b1;
        op_destination = row_index(inner, step);
        op_first_source = row_index(inner, outer);
        op_second_source = upper_index(outer, step);
      end
      ROW_SCALE: begin
        op_present = 1'b1;
        op_kind = KIND_SCALE;
        op_destination = upper_index(step, column);
        op_first_source = upper_index(step, column);
        op_second_is_entry = 1'b0;
        op_needs_reciprocal = 1'b1;
      end
      FORWARD_SCALE: begin
        op_present = 1'b1;
        op_kind = KIND_SCALE;
        op_destination = row_index(inner, step);
        op_first_source = row_index(inner, step);
        op_second_is_entry = 1'b0;
        op_needs_reciprocal = 1'b1;
      end
      UPDATE: begin
        op_present = 1'b1;
        op_mode = MODE_CONJ_FIRST;
        op_destination = upper_index(outer, column);
        op_first_source = upper_index(step, outer);
        op_second_source = upper_index(step, column);
      end
      BACK_MSUB: begin
        op_present = 1'b1;
        op_mode = MODE_CONJ_SECOND;
        op_destination = row_index(inner, step);
        op_first_source = row_index(inner, outer);
        op_second_source = upper_index(step, outer);
      end
      BACK_SCALE: begin
        op_present = 1'b1;
        op_kind = KIND_SCALE;
        op_destination = row_index(inner, step);
        op_first_source = row_index(inner, step);
        op_second_is_entry = 1'b0;
        op_needs_reciprocal = 1'b1;
        op_flag = 1'b1;
      end
      NORMALIZE: begin
        op_present = 1'b1;
        op_kind = KIND_SCALE;
        op_destination = row_index(inner, column);
        op_first_source = row_index(inner, column);
        op_second_is_entry = 1'b0;
        op_second_is_unit = 1'b1;
        op_flag = 1'b1;
        op_shift = normalize_shift;
      end
      GRAM_DIAGONAL: begin
        op_present = 1'b1;
        op_kind = KIND_GRAM;
        op_mode = MODE_CONJ_FIRST;
        op_destination = {3'd0, column};
        op_first_source = row_index(inner, column);
        op_second_source = row_index(inner, column);
        op_first = inner == 2'd0;
        op_last = inner == 2'd3;
        op_flag = 1'b1;
        op_writes = 1'b0;
      end
      GRAM_OFF: begin
        op_present = 1'b1;
        op_kind = KIND_GRAM;
        op_mode = MODE_CONJ_FIRST;
        op_destination = upper_index(outer, column);
        op_first_source = row_index(inner, outer);
        op_second_source = row_index(inner, column);
        op_first = inner == 2'd0;
        op_last = inner == 2'd3;
        op_writes = inner == 2'd3;
      end
      default: begin
      end
    endcase
  end

  logic        writeback_valid;
  logic [4:0]  writeback_destination;
  logic [35:0] writeback_value;

  // Issue when every source and the destination are settled, or written in this cycle
  logic issue;
  logic first_bypass;
  logic second_bypass;
  logic destination_bypass;

  assign first_bypass = writeback_valid && writeback_destination == op_first_source;
  assign second_bypass = writeback_valid && writeback_destination == op_second_source;
  assign destination_bypass = writeback_valid && writeback_destination == op_destination;

  assign issue = op_present && !aborting
    && (!pending[op_first_source] || first_bypass)
    && !(op_second_is_entry && pending[op_second_source] && !second_bypass)
    && !(op_writes && pending[op_destination] && !destination_bypass)
    && !(op_needs_reciprocal && !reciprocal_valid[step])
    && !(phase == BACK_SCALE && hold_final);

  // Operands, taken from the write-back where it lands in this cycle
  logic [35:0] multiplicand;
  logic [35:0] multiplier;

  assign multiplicand = first_bypass ? writeback_value : entry[op_first_source];

  always_comb begin
    if (op_second_is_unit) begin
      multiplier = {18'd0, 18'd65536};
    end else if (!op_second_is_entry) begin
      multiplier = {18'd0, 1'b0, reciprocal[step]};
    end else if (second_bypass) begin
      multiplier = writeback_value;
    end else begin
      multiplier = entry[op_second_source];
    end
  end

  // Datapath
  logic        writeback_final;
  logic        pipeline_busy;
  logic        diagonal_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  diagonal_index;
  logic [39:0] diagonal_value;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [4:0] addend_index;
  logic [35:0] addend;

  // Read zero past the last entry, so that every synthesis and simulation agree
  assign addend = (addend_index < 5'd26) ? entry[addend_index] : '0;

  ceq_solver_datapath #(
    .GRAM (GRAM_HEAD)
  ) u_datapath (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .issue_valid           (issue),
    .issue_kind            (op_kind),
    .issue_mode            (op_mode),
    .issue_destination     (op_destination),
    .issue_first           (op_first),
    .issue_last            (op_last),
    .issue_diagonal        (op_flag),
    .issue_shift           (op_shift),
    .issue_multiplicand    (multiplicand),
    .issue_multiplier      (multiplier),
    .addend_index          (addend_index),
    .addend                (addend),
    .gram_shift            (gram_shift),
    .writeback_valid       (writeback_valid),
    .writeback_destination (writeback_destination),
    .writeback_value       (writeback_value),
    .writeback_final       (writeback_final),
    .pipeline_busy         (pipeline_busy),
    .diagonal_valid        (diagonal_valid),
    .diagonal_index        (diagonal_index),
    .diagonal_value        (diagonal_value)
  );

  // Normalize the Gram diagonal by the bit length of its largest entry, which is that of their OR
  logic [39:0] gram_bits;
  logic [4:0]  gram_shift_next;

  assign gram_bits = gram_diagonal[0] | gram_diagonal[1] | gram_diagonal[2] | gram_diagonal[3];
  assign gram_shift_next = 5'(bit_length40(gram_bits) - 6'd17);

  // Sequence the program
  logic pipeline_empty;

  assign pipeline_empty = !pipeline_busy && pending == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      finished <= 1'b0;
      failed <= 1'b0;
      aborting <= 1'b0;
      pivot_armed <= 1'b0;
      reciprocal_valid <= '0;
    end else begin
      if (root_done) begin
        if (root_failed) begin
          aborting <= 1'b1;
        end else begin
          reciprocal_valid[pivot_step] <= 1'b1;
        end
      end
      if (root_start) begin
        pivot_armed <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            reciprocal_valid <= '0;
            aborting <= 1'b0;
            step <= 2'd0;
            pivot_step <= 2'd0;
            inner <= 2'd0;
            outer <= 2'd0;
            column <= 2'd1;
                  if (skip) begin
              phase <= FINISH;
              finished <= 1'b1;
              failed <= 1'b1;
            end else begin
              phase <= GRAM_HEAD ? GRAM_DIAGONAL : ROW_SCALE;
              pivot_armed <= !GRAM_HEAD;
              column <= GRAM_HEAD ? 2'd0 : 2'd1;
              failed <= 1'b0;
            end
          end
        end
        GRAM_DIAGONAL: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              column <= column + 2'd1;
              if (column == 2'd3) begin
                phase <= GRAM_OFF;
                outer <= 2'd0;
                column <= 2'd1;
              end
            end
          end
        end
        GRAM_OFF: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              column <= column + 2'd1;
              if (column == 2'd3) begin
                outer <= outer + 2'd1;
                column <= outer + 2'd2;
                if (outer == 2'd2) begin
                  phase <= ROW_SHIFT;
                end
              end
            end
          end
        end
        ROW_SHIFT: begin
          phase <= ROW_SCALE;
          column <= 2'd1;
        end
        ROW_SCALE: begin
          if (issue) begin
            column <= column + 2'd1;
            if (column == 2'd3) begin
              phase <= UPDATE;
              outer <= step + 2'd1;
              column <= step + 2'd1;
            end
          end
        end
        UPDATE: begin
          if (issue) begin
            if (outer == step + 2'd1 && column == step + 2'd1) begin
              pivot_armed <= 1'b1;
              pivot_step <= step + 2'd1;
            end
            column <= column + 2'd1;
            if (column == 2'd3) begin
              outer <= outer + 2'd1;
              column <= outer + 2'd1;
              if (outer == 2'd3) begin
                phase <= FORWARD_SCALE;
                inner <= 2'd0;
              end
            end
          end
        end
        FORWARD_SCALE: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              if (step == 2'd3) begin
                phase <= BACK_SCALE;
              end else begin
                phase <= FORWARD_MSUB;
                step <= step + 2'd1;
                outer <= 2'd0;
              end
            end
          end
        end
        FORWARD_MSUB: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              outer <= outer + 2'd1;
              if (outer + 2'd1 == step) begin
                phase <= step == 2'd3 ? FORWARD_SCALE : ROW_SCALE;
                column <= step + 2'd1;
              end
            end
          end
        end
        BACK_SCALE: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              if (step == 2'd0) begin
                phase <= DRAIN;
              end else begin
                phase <= BACK_MSUB;
                step <= step - 2'd1;
                outer <= step;
              end
            end
          end
        end
        BACK_MSUB: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              outer <= outer + 2'd1;
              if (outer == 2'd3) begin
                phase <= BACK_SCALE;
              end
            end
          end
        end
        DRAIN: begin
          if (pipeline_empty && !final_held) begin
            if (NORMALIZE_TAIL) begin
              phase <= NORMALIZE;
              column <= 2'd0;
            end else begin
              phase <= FINISH;
              finished <= 1'b1;
            end
          end
        end
        NORMALIZE: begin
          if (issue) begin
            inner <= inner + 2'd1;
            if (inner == 2'd3) begin
              column <= column + 2'd1;
              if (column == 2'd3) begin
                phase <= NORMALIZE_DRAIN;
              end
            end
          end
        end
        NORMALIZE_DRAIN: begin
          if (pipeline_empty) begin
            phase <= FINISH;
            finished <= 1'b1;
          end
        end
        FINISH: begin
          if (release_result) begin
            phase <= IDLE;
            finished <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // Start the first root once the diagonal is committed, or give up on a zero estimate
      if (GRAM_HEAD && committing) begin
        if (gram_bits == '0) begin
          aborting <= 1'b1;
        end else begin
          pivot_armed <= 1'b1;
        end
      end

      // Leave through the drain once a pivot has failed
      if (aborting && phase != IDLE && phase != FINISH && pipeline_empty) begin
        phase <= FINISH;
        finished <= 1'b1;
        failed <= 1'b1;
      end
    end
  end

  // Track the settled entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < 26; i++) begin
        if (issue && op_writes && op_destination == 5'(i)) begin
          pending[i] <= 1'b1;
        end else if (writeback_valid && writeback_destination == 5'(i)) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // Capture the reciprocal of each pivot
  always_ff @(posedge clk) begin
    if (root_done && !root_failed) begin
      reciprocal[pivot_step] <= root_reciprocal;
      reciprocal_exponent[pivot_step] <= root_exponent;
    end
  end

  // Commit the Gram diagonal while the off-diagonal sums are issued. Its shift
  // is registered four cycles after the last diagonal product issues, and the
  // first off-diagonal sum, four products later, writes back four cycles
  // after its last product, so the shift is always ready for it.
  logic [2:0] diagonal_count;
  logic       shift_ready;
  logic       committed;

  assign committing = shift_ready && !committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_count <= '0;
      shift_ready <= 1'b0;
      committed <= 1'b0;
    end else if (phase == IDLE) begin
      diagonal_count <= '0;
      shift_ready <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (diagonal_valid) begin
        diagonal_count <= diagonal_count + 3'd1;
      end
      if (diagonal_count == 3'd4 && !shift_ready) begin
        shift_ready <= 1'b1;
        gram_shift <= gram_shift_next;
      end
      if (committing) begin
        committed <= 1'b1;
      end
    end
  end

  // Write the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (fill_row_enable[i]) begin
        entry[i] <= fill_row_value[i];
      end else if (phase == ROW_SHIFT) begin
        // Drop the five fraction bits that only the Gram sums needed
        entry[i] <= {18'($signed(entry[i][35:18]) >>> 5), 18'($signed(entry[i][17:0]) >>> 5)};
      end else if (writeback_valid && writeback_destination == 5'(i)) begin
        entry[i] <= writeback_value;
      end
    end
    for (int e = 0; e < 10; e++) begin
      if (fill_upper_enable[e]) begin
        entry[16+e] <= fill_upper_value[e];
      end else if (writeback_valid && writeback_destination == 5'(16 + e)) begin
        entry[16+e] <= writeback_value;
      end
    end
    if (committing) begin
      for (int s = 0; s < 4; s++) begin
        entry[16 + DIAGONAL[s]] <= {18'd0, 18'(gram_diagonal[s] >> gram_shift)};
      end
    end
  end

  // Keep the diagonal as loaded for the pivot test
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (fill_upper_enable[DIAGONAL[s]]) begin
        diagonal_original[s] <= fill_upper_value[DIAGONAL[s]][17:0];
      end else if (committing) begin
        diagonal_original[s] <= 18'(gram_diagonal[s] >> gram_shift);
      end
    end
  end

  // Track each column's largest final magnitude, a cycle after the write-back
  if (NORMALIZE_TAIL) begin : column_tracking
    logic [1:0]  final_held_column;
    logic [35:0] final_held_value;
    logic [17:0] final_i;
    logic [17:0] final_q;
    logic [17:0] final_larger;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_held <= 1'b0;
      end else begin
        final_held <= writeback_valid && writeback_final && phase != NORMALIZE && phase != NORMALIZE_DRAIN;
      end
    end

    always_ff @(posedge clk) begin
      if (writeback_valid) begin
        final_held_column <= writeback_destination[1:0];
        final_held_value <= writeback_value;
      end
    end

    assign final_i = magnitude18(final_held_value[17:0]);
    assign final_q = magnitude18(final_held_value[35:18]);
    assign final_larger = final_i > final_q ? final_i : final_q;

    always_ff @(posedge clk) begin
      if (phase == IDLE && start) begin
        column_max <= '0;
      end else if (final_held && final_larger > column_max[final_held_column]) begin
        column_max[final_held_column] <= final_larger;
      end
    end
  end else begin : no_column_tracking
    assign final_held = 1'b0;
    assign column_max = '0;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      column_shift[s] = 6'(bit_length18(column_max[s])) - 6'd17;
    end
  end

  // Collect the Gram diagonal
  if (GRAM_HEAD) begin : diagonal_collection
    always_ff @(posedge clk) begin
      if (diagonal_valid) begin
        gram_diagonal[diagonal_index] <= diagonal_value;
      end
    end
  end else begin : no_diagonal_collection
    assign gram_diagonal = '0;
  end

  // Report the normalized estimate, or else the solution, as each entry is final
  assign final_valid = writeback_valid && writeback_final && (!NORMALIZE_TAIL || phase == NORMALIZE || phase == NORMALIZE_DRAIN);
  assign final_index = writeback_destination[3:0];
  assign final_value = writeback_value;
  assign busy = phase != IDLE && phase != FINISH;

endmodule
