// Product accumulator

module ceq_accum
  import ceq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  cycle,
  input  descriptor_t [LANES-1:0]     lane_descriptor,
  input  logic [LANES-1:0][47:0]      lane_cross,
  input  logic [LANES-1:0][27:0]      lane_gram,
  output logic                        mat_req,
  output logic                        mat_write,
  output logic [7:0]                  mat_addr,
  output logic [127:0]                mat_wdata,
  input  logic                        mat_grant,
  output logic                        writeback_done,
  output logic [3:0]                  writeback_subcarrier,
  output logic                        active
);

  localparam int GROWTH = $clog2(LANES);
  localparam int CROSS_LANES_WIDTH = 24 + GROWTH;
  localparam int GRAM_LANES_WIDTH = 14 + GROWTH;
  localparam int CROSS_ENTRIES = 16;
  localparam int GRAM_ENTRIES = 10;

  // Sum the products of each bank's lanes
  logic [3:0] index;
  logic [1:0][CROSS_LANES_WIDTH-1:0] lanes_cross_real;
  logic [1:0][CROSS_LANES_WIDTH-1:0] lanes_cross_imag;
  logic [1:0][GRAM_LANES_WIDTH-1:0]  lanes_gram_real;
  logic [1:0][GRAM_LANES_WIDTH-1:0]  lanes_gram_imag;
  logic [1:0]                        lanes_present;
  logic [1:0]                        lanes_closing;
  logic [1:0][3:0]                   lanes_subcarrier;

  assign index = cycle + 4'd8;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lanes_cross_real[b] = '0;
      lanes_cross_imag[b] = '0;
      lanes_gram_real[b] = '0;
      lanes_gram_imag[b] = '0;
      lanes_present[b] = 1'b0;
      lanes_closing[b] = 1'b0;
      lanes_subcarrier[b] = 4'd0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_descriptor[l].valid && (lane_descriptor[l].subcarrier[0] == 1'(b))) begin
          lanes_cross_real[b] = lanes_cross_real[b] + CROSS_LANES_WIDTH'($signed(lane_cross[l][23:0]));
          lanes_cross_imag[b] = lanes_cross_imag[b] + CROSS_LANES_WIDTH'($signed(lane_cross[l][47:24]));
          lanes_gram_real[b] = lanes_gram_real[b] + GRAM_LANES_WIDTH'($signed(lane_gram[l][13:0]));
          lanes_gram_imag[b] = lanes_gram_imag[b] + GRAM_LANES_WIDTH'($signed(lane_gram[l][27:14]));
          lanes_present[b] = 1'b1;
          lanes_closing[b] = lanes_closing[b] | lane_descriptor[l].last;
          lanes_subcarrier[b] = lanes_subcarrier[b] | lane_descriptor[l].subcarrier;
        end
      end
    end
  end

  logic [3:0]                        sweep_index;
  logic [1:0][CROSS_LANES_WIDTH-1:0] sweep_cross_real;
  logic [1:0][CROSS_LANES_WIDTH-1:0] sweep_cross_imag;
  logic [1:0][GRAM_LANES_WIDTH-1:0]  sweep_gram_real;
  logic [1:0][GRAM_LANES_WIDTH-1:0]  sweep_gram_imag;
  logic [1:0]                        sweep_present;
  logic [1:0]                        sweep_closing;
  logic [1:0][3:0]                   sweep_subcarrier;

  always_ff @(posedge clk) begin
    sweep_index <= index;
    sweep_cross_real <= lanes_cross_real;
    sweep_cross_imag <= lanes_cross_imag;
    sweep_gram_real <= lanes_gram_real;
    sweep_gram_imag <= lanes_gram_imag;
    sweep_subcarrier <= lanes_subcarrier;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_present <= 2'b00;
      sweep_closing <= 2'b00;
    end else begin
      sweep_present <= lanes_present;
      sweep_closing <= lanes_closing;
    end
  end

  // Write-back sequence
  // Each bank is a ring whose head is the entry being added or written.
  // A sweep turns the cross ring 16 times and the Gram ring 10 times, and
  // a write-back turns them 2 and 3 times a word (once for the last Gram
  // word), so both rings are back in place afterwards. The turns start in
  // the cycle after the grant, to keep the grant off the rings' gate enables.
  logic       writeback_busy;
  logic       writeback_bank;
  logic [3:0] writeback_word;
  logic       writeback_requesting;
  logic [1:0] writeback_steps;
  logic [3:0] writeback_target;
  logic [1:0] pending;
  logic [1:0][3:0] pending_subcarrier;
  logic [1:0] fresh;
  logic       request_granted;
  logic       writeback_turn;
  logic       writeback_cross;
  logic [1:0] sweep_end;
  logic [1:0] cross_turn;
  logic [1:0] gram_turn;

  assign request_granted = writeback_requesting && mat_grant;
  assign writeback_turn = writeback_busy && !writeback_requesting;
  assign writeback_cross = (writeback_word < 4'd8);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sweep_end[b] = sweep_present[b] && (sweep_index == 4'd15);
      cross_turn[b] = sweep_present[b] || (writeback_turn && writeback_cross && (writeback_bank == 1'(b)));
      gram_turn[b] = (sweep_present[b] && (sweep_index < 4'd10)) || (writeback_turn && !writeback_cross && (writeback_bank == 1'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_busy <= 1'b0;
      writeback_bank <= 1'b0;
      writeback_word <= 4'd0;
      writeback_requesting <= 1'b0;
      writeback_steps <= 2'd0;
      writeback_target <= 4'd0;
      writeback_done <= 1'b0;
      writeback_subcarrier <= 4'd0;
      pending <= 2'b00;
      pending_subcarrier <= '0;
      fresh <= 2'b11;
    end else begin
      writeback_done <= 1'b0;

      // Queue a bank once its last vector has been added
      for (int b = 0; b < 2; b++) begin
        if (sweep_end[b]) begin
          fresh[b] <= 1'b0;
          if (sweep_closing[b]) begin
            pending[b] <= 1'b1;
            pending_subcarrier[b] <= sweep_subcarrier[b];
          end
        end
      end

      // Start the oldest waiting bank
      if (!writeback_busy && (pending != 2'b00)) begin
        writeback_busy <= 1'b1;
        writeback_bank <= !pending[0];
        writeback_target <= pending[0] ? pending_subcarrier[0] : pending_subcarrier[1];
        writeback_word <= 4'd0;
        writeback_requesting <= 1'b1;
        pending[!pending[0]] <= 1'b0;
      end

      // Write one word, then turn its ring past it
      if (request_granted) begin
        writeback_requesting <= 1'b0;
        if (writeback_cross) begin
          writeback_steps <= 2'd2;
        end else if (writeback_word == 4'd11) begin
          writeback_steps <= 2'd1;
        end else begin
          writeback_steps <= 2'd3;
        end
      end else if (writeback_turn) begin
        writeback_steps <= writeback_steps - 2'd1;
        if (writeback_steps == 2'd1) begin
          if (writeback_word == 4'd11) begin
            writeback_busy <= 1'b0;
            writeback_done <= 1'b1;
            writeback_subcarrier <= writeback_target;
            fresh[writeback_bank] <= 1'b1;
          end else begin
            writeback_requesting <= 1'b1;
            writeback_word <= writeback_word + 4'd1;
          end
        end
      end
    end
  end

  // Cross and Gram rings of both banks
  // Odd positions hold the complement of their sum. Every turn copies the
  // neighbour's inverted output, so the rings need no inverter between
  // stages, and the tail, an odd position, takes the complemented new sum.
  logic [1:0][CROSS_ENTRIES-1:0][59:0] cross_ring;
  logic [1:0][GRAM_ENTRIES-1:0][39:0]  gram_ring;
  logic [1:0][29:0] cross_tail_real;
  logic [1:0][29:0] cross_tail_imag;
  logic [1:0][19:0] gram_tail_real;
  logic [1:0][19:0] gram_tail_imag;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cross_tail_real[b] = (fresh[b] ? 30'd0 : cross_ring[b][0][29:0]) + 30'($signed(sweep_cross_real[b]));
      cross_tail_imag[b] = (fresh[b] ? 30'd0 : cross_ring[b][0][59:30]) + 30'($signed(sweep_cross_imag[b]));
      gram_tail_real[b] = (fresh[b] ? 20'd0 : gram_ring[b][0][19:0]) + 20'($signed(sweep_gram_real[b]));
      gram_tail_imag[b] = (fresh[b] ? 20'd0 : gram_ring[b][0][39:20]) + 20'($signed(sweep_gram_imag[b]));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    always_ff @(posedge clk) begin
      if (cross_turn[b]) begin
        for (int e = 0; e < CROSS_ENTRIES - 1; e++) begin
          cross_ring[b][e] <= ~cross_ring[b][e+1];
        end
        cross_ring[b][CROSS_ENTRIES-1] <= ~{cross_tail_imag[b], cross_tail_real[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (gram_turn[b]) begin
        for (int e = 0; e < GRAM_ENTRIES - 1; e++) begin
          gram_ring[b][e] <= ~gram_ring[b][e+1];
        end
        gram_ring[b][GRAM_ENTRIES-1] <= ~{gram_tail_imag[b], gram_tail_real[b]};
      end
    end
  end

  // Present the word at the head of the bank
  logic [59:0] cross_first;
  logic [59:0] cross_second;
  logic [39:0] gram_first;
  logic [39:0] gram_second;
  logic [39:0] gram_third;

  assign cross_first = cross_ring[writeback_bank][0];
  assign cross_second = ~cross_ring[writeback_bank][1];
  assign gram_first = gram_ring[writeback_bank][0];
  assign gram_second = ~gram_ring[writeback_bank][1];
  assign gram_third = gram_ring[writeback_bank][2];

  always_comb begin
    if (writeback_cross) begin
      mat_wdata = {8'd0, cross_second, cross_first};
    end else if (writeback_word == 4'd11) begin
      mat_wdata = {88'd0, gram_first};
    end else begin
      mat_wdata = {8'd0, gram_third, gram_second, gram_first};
    end
  end

  assign mat_req = writeback_requesting;
  assign mat_write = 1'b1;
  assign mat_addr = {writeback_target, writeback_word + 4'd4};

  // Run while products arrive or a bank is being written
  logic lanes_valid;

  always_comb begin
    lanes_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lanes_valid = lanes_valid | lane_descriptor[l].valid;
    end
  end

  assign active = lanes_valid || (|sweep_present) || writeback_busy || (|pending) || writeback_done;

  // A bank takes no products while it is written
  always_ff @(posedge clk) begin
    if (rst_n && writeback_busy) begin
      assert (!sweep_present[writeback_bank]);
    end
  end

endmodule
