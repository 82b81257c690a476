// Solver sum loader and block normalization

module ceq_solver_loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [3:0]        job_subcarrier,
  input  logic [3:0]        job_pass,
  input  logic [6:0]        job_symbols,
  input  logic [3:0][3:0]   job_shift,
  input  logic [3:0][2:0]   job_bits,
  output logic              busy,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic              read_grant,
  input  logic [127:0]      read_data,
  input  logic              engine_idle,
  output logic              engine_start,
  output logic              engine_skip,
  output logic [9:0]        fill_upper_enable,
  output logic [9:0][35:0]  fill_upper_value,
  output logic [15:0]       fill_row_enable,
  output logic [15:0][35:0] fill_row_value,
  output logic [3:0]        subcarrier,
  output logic [3:0]        pass,
  output logic [3:0][3:0]   shift,
  output logic [3:0][2:0]   bits,
  output logic [5:0]        gram_shift,
  output logic [5:0]        cross_shift,
  output logic [1:0]        slot
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCAN_TAIL,
    WAIT_ENGINE,
    FILL,
    FILL_TAIL
  } state_t;

  state_t     state;
  logic [6:0] symbols;
  logic [3:0] word;
  logic       returning;
  logic [3:0] returning_word;

  function automatic logic [5:0] bit_length36(input logic [35:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Shift by a signed amount, truncating right and saturating to 18 bits. A
  // value that overflows 18 bits overflows further when shifted left, so the
  // left shift starts from the saturated value.
  function automatic logic [17:0] saturate18(input logic signed [35:0] value);
    if (value > 36'sd131071) begin
      return 18'h1ffff;
    end else if (value < -36'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [17:0] shift_saturate(input logic signed [29:0] value, input logic signed [6:0] amount);
    logic signed [17:0] clamped;
    if (amount >= 0) begin
      return saturate18(36'(value >>> amount));
    end
    clamped = saturate18(36'(value));
    if (amount < -7'sd18) begin
      return saturate18(36'(clamped) <<< 18);
    end
    return saturate18(36'(clamped) <<< (-amount));
  endfunction

  // Stream of each Gram entry, in store order
  localparam logic [9:0][1:0] GRAM_ROW = {2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0};
  localparam logic [9:0][1:0] GRAM_COLUMN = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd0};

  logic [3:0][2:0] headroom;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      headroom[s] = 3'd6 - bits[s];
    end
  end

  // Register each word as it returns, since the store's data comes late in
  // the cycle, together with each slot's shifts, which depend only on the word
  logic              word_valid;
  logic              word_gram;
  logic [3:0]        word_index;
  logic [127:0]      word_data;
  logic [2:0]        word_diagonal;
  logic [2:0][1:0]   word_stream;
  logic [2:0][6:0]   word_amount;
  logic [2:0]        returning_diagonal;
  logic [2:0][1:0]   returning_stream;
  logic [2:0][3:0]   returning_gram_headroom;
  logic [1:0][2:0]   returning_cross_headroom;
  logic [2:0][6:0]   returning_amount;

  always_comb begin
    for (int slot_index = 0; slot_index < 2; slot_index++) begin
      returning_cross_headroom[slot_index] = headroom[{returning_word[0], slot_index[0]}];
    end
    for (int slot_index = 0; slot_index < 3; slot_index++) begin
      logic [3:0] entry_index;
      logic [1:0] row;
      logic [1:0] column;
      entry_index = 4'(3 * (int'(returning_word) - 12) + slot_index);
      row = GRAM_ROW[entry_index > 4'd9 ? 4'd9 : entry_index];
      column = GRAM_COLUMN[entry_index > 4'd9 ? 4'd9 : entry_index];
      returning_diagonal[slot_index] = row == column && entry_index <= 4'd9;
      returning_stream[slot_index] = returning_word >= 4'd12 ? row : {returning_word[0], slot_index[0]};
      returning_gram_headroom[slot_index] = 4'(headroom[row]) + 4'(headroom[column]);
      if (returning_word >= 4'd12) begin
        returning_amount[slot_index] = 7'($signed(gram_shift)) - 7'(returning_gram_headroom[slot_index]);
      end else if (slot_index < 2) begin
        returning_amount[slot_index] = 7'($signed(cross_shift)) - 7'(returning_cross_headroom[slot_index]) + 7'sd3;
      end else begin
        returning_amount[slot_index] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= returning;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      word_gram <= returning_word >= 4'd12;
      word_index <= returning_word;
      word_data <= read_data;
      word_diagonal <= returning_diagonal;
      word_stream <= returning_stream;
      word_amount <= returning_amount;
    end
  end

  // Collect, per stream, the bits of the positive diagonal and of every cross
  // sum magnitude. Only the bit length of the largest scaled value is needed,
  // and that is the bit length of the OR of the scaled values, so nothing is
  // compared and the scaling waits until every word is in.
  logic [3:0][19:0] gram_bits;
  logic [3:0][29:0] cross_bits;
  logic [3:0][19:0] gram_bits_next;
  logic [3:0][29:0] cross_bits_next;

  always_comb begin
    gram_bits_next = gram_bits;
    cross_bits_next = cross_bits;
    for (int slot_index = 0; slot_index < 3; slot_index++) begin
      logic [19:0] diagonal;
      diagonal = word_data[40*slot_index +: 20];
      if (word_valid && word_gram && word_diagonal[slot_index] && !diagonal[19]) begin
        gram_bits_next[word_stream[slot_index]] = gram_bits_next[word_stream[slot_index]] | diagonal;
      end
    end
    for (int slot_index = 0; slot_index < 2; slot_index++) begin
      logic [29:0] part_i;
      logic [29:0] part_q;
      part_i = word_data[60*slot_index +: 30];
      part_q = word_data[60*slot_index+30 +: 30];
      if (word_valid && !word_gram) begin
        cross_bits_next[word_stream[slot_index]] = cross_bits_next[word_stream[slot_index]]
          | (part_i[29] ? 30'(-part_i) : part_i)
          | (part_q[29] ? 30'(-part_q) : part_q);
      end
    end
  end

  // Scale and combine the streams once every word is in
  logic [35:0] gram_scaled;
  logic [35:0] cross_scaled;
  logic        singular;

  always_comb begin
    gram_scaled = '0;
    cross_scaled = '0;
    for (int s = 0; s < 4; s++) begin
      gram_scaled = gram_scaled | (36'(gram_bits[s]) << (2 * headroom[s]));
      cross_scaled = cross_scaled | (36'(cross_bits[s]) << headroom[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN_TAIL) begin
      gram_shift <= bit_length36(gram_scaled) - 6'd17;
      cross_shift <= bit_length36(cross_scaled) - 6'd17;
      singular <= symbols < 7'd4 || gram_scaled == '0;
    end
  end

  // Normalize the two or three sums of the word, one shifter pair a slot
  logic [2:0][17:0] slot_i;
  logic [2:0][17:0] slot_q;

  always_comb begin
    for (int slot_index = 0; slot_index < 3; slot_index++) begin
      logic signed [29:0] raw_i;
      logic signed [29:0] raw_q;
      if (word_gram) begin
        raw_i = 30'($signed(word_data[40*slot_index +: 20]));
        raw_q = 30'($signed(word_data[40*slot_index+20 +: 20]));
      end else if (slot_index < 2) begin
        raw_i = $signed(word_data[60*slot_index +: 30]);
        raw_q = $signed(word_data[60*slot_index+30 +: 30]);
      end else begin
        raw_i = '0;
        raw_q = '0;
      end
      slot_i[slot_index] = shift_saturate(raw_i, word_amount[slot_index]);
      slot_q[slot_index] = shift_saturate(raw_q, word_amount[slot_index]);
    end
  end

  // Register the normalized sums before they reach the engine
  logic             fill_valid;
  logic [3:0]       fill_index;
  logic [2:0][17:0] fill_i;
  logic [2:0][17:0] fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= word_valid && state inside {FILL, FILL_TAIL};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      fill_index <= word_index;
      fill_i <= slot_i;
      fill_q <= slot_q;
    end
  end

  // Fill the engine as the words return a second time
  always_comb begin
    for (int e = 0; e < 10; e++) begin
      fill_upper_value[e][17:0] = fill_i[e%3];
      fill_upper_value[e][35:18] = GRAM_ROW[e] == GRAM_COLUMN[e] ? 18'd0 : fill_q[e%3];
      fill_upper_enable[e] = fill_valid && fill_index == 4'(12 + e / 3);
    end
    for (int j = 0; j < 16; j++) begin
      fill_row_value[j] = {fill_q[j%2], fill_i[j%2]};
      fill_row_enable[j] = fill_valid && fill_index == 4'(4 + j / 2);
    end
  end

  // Step through the words twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      returning <= 1'b0;
      slot <= 2'd0;
    end else begin
      returning <= read_request && read_grant;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SCAN;
            word <= 4'd4;
          end
        end
        SCAN: begin
          if (read_grant) begin
            word <= word + 4'd1;
            if (word == 4'd15) begin
              state <= SCAN_TAIL;
            end
          end
        end
        SCAN_TAIL: begin
          if (!returning && !word_valid) begin
            state <= WAIT_ENGINE;
          end
        end
        WAIT_ENGINE: begin
          if (engine_idle) begin
            if (singular) begin
              state <= IDLE;
              slot <= slot + 2'd1;
            end else begin
              state <= FILL;
              word <= 4'd4;
            end
          end
        end
        FILL: begin
          if (read_grant) begin
            word <= word + 4'd1;
            if (word == 4'd15) begin
              state <= FILL_TAIL;
            end
          end
        end
        FILL_TAIL: begin
          if (!returning && !word_valid) begin
            state <= IDLE;
            slot <= slot + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid) begin
      subcarrier <= job_subcarrier;
      pass <= job_pass;
      symbols <= job_symbols;
      shift <= job_shift;
      bits <= job_bits;
      gram_bits <= '0;
      cross_bits <= '0;
    end else begin
      gram_bits <= gram_bits_next;
      cross_bits <= cross_bits_next;
    end
    returning_word <= word;
  end

  assign job_ready = state == IDLE;
  assign busy = state != IDLE;
  assign read_request = state == SCAN || state == FILL;
  assign read_address = {subcarrier, word};
  assign engine_start = (state == WAIT_ENGINE && engine_idle && singular) || (state == FILL_TAIL && !returning && !word_valid);
  assign engine_skip = state == WAIT_ENGINE;

endmodule
