// Bin stream ingest

module ceq_ingest
  import ceq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Bin stream, with the port ready register kept in the top
  input  logic [127:0]          s_bin_tdata,
  input  logic                  s_bin_tvalid,
  input  logic                  s_bin_tlast,
  input  logic                  tready,
  output logic                  tready_next,
  input  logic                  wake,

  // Bin buffer write port, one word for each antenna
  output logic                  bin_write,
  output logic [7:0]            bin_address,
  output logic [3:0][127:0]     bin_data,

  // Matrix store port
  output logic                  mat_req,
  output logic                  mat_write,
  output logic [7:0]            mat_addr,
  output logic [127:0]          mat_wdata,
  input  logic                  mat_grant,

  // Group handover to the sequencer
  output logic                  config_request,
  output logic                  group_loaded,
  output logic [6:0]            group_symbols,
  output logic                  group_malformed,
  output logic                  group_discard,
  output logic                  group_tag,
  input  logic                  group_end,
  input  logic                  end_tag,

  output logic                  busy,
  output logic                  active
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    ARM,
    RECEIVE,
    DRAIN,
    LOADED
  } state_t;

  state_t state;
  state_t state_next;

  logic       take;
  logic       equalizer_phase;
  logic [5:0] equalizer_count;
  logic [3:0] subcarrier;
  logic [5:0] symbol;
  logic       ended;
  logic       this_end;

  // The sequencer can be stalled while it holds the end of a group, and ingest runs on through the stall. Each
  // group takes a tag, so that an end held for one group cannot end the next.
  assign this_end = group_end && (end_tag == group_tag);

  assign take = s_bin_tvalid && tready && (state == RECEIVE || state == DRAIN);

  // Classify the beat being taken
  logic last_equalizer_beat;
  logic last_subcarrier;
  logic last_symbol;
  logic symbol_complete;
  logic group_full;

  assign last_equalizer_beat = equalizer_phase && (equalizer_count == 6'd63);
  assign last_subcarrier = (subcarrier == 4'd15);
  assign last_symbol = (symbol == 6'd63);
  assign symbol_complete = !equalizer_phase && last_subcarrier;
  assign group_full = symbol_complete && last_symbol;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (wake) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        state_next = ARM;
      end
      ARM: begin
        state_next = RECEIVE;
      end
      RECEIVE: begin
        if (take && s_bin_tlast) begin
          state_next = LOADED;
        end else if (take && group_full) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (take && s_bin_tlast) begin
          state_next = (ended || this_end) ? IDLE : LOADED;
        end
      end
      LOADED: begin
        if (this_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign tready_next = (state_next == RECEIVE) || (state_next == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Tag each group as it is armed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_tag <= 1'b0;
    end else if (state == ARM) begin
      group_tag <= !group_tag;
    end
  end

  // Count beats through the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalizer_phase <= 1'b1;
      equalizer_count <= '0;
      subcarrier <= '0;
      symbol <= '0;
    end else if (state == ARM) begin
      equalizer_phase <= 1'b1;
      equalizer_count <= '0;
      subcarrier <= '0;
      symbol <= '0;
    end else if (take && state == RECEIVE) begin
      if (equalizer_phase) begin
        equalizer_count <= equalizer_count + 6'd1;
        if (last_equalizer_beat) begin
          equalizer_phase <= 1'b0;
        end
      end else begin
        subcarrier <= subcarrier + 4'd1;
        if (last_subcarrier) begin
          symbol <= symbol + 6'd1;
        end
      end
    end
  end

  // Record the group's outcome at its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_symbols <= '0;
      group_malformed <= 1'b0;
      group_discard <= 1'b0;
    end else if (state == ARM) begin
      group_symbols <= '0;
      group_malformed <= 1'b0;
      group_discard <= 1'b0;
    end else if (take && state == RECEIVE) begin
      if (s_bin_tlast) begin
        if (symbol_complete) begin
          group_symbols <= {1'b0, symbol} + 7'd1;
        end else if (equalizer_phase || symbol == 6'd0) begin
          group_discard <= 1'b1;
          group_malformed <= 1'b1;
        end else begin
          group_symbols <= {1'b0, symbol};
          group_malformed <= 1'b1;
        end
      end else if (group_full) begin
        group_symbols <= 7'd64;
        group_malformed <= 1'b1;
      end
    end
  end

  // Remember a group end that arrives while the tail is drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b0;
    end else if (state != DRAIN) begin
      ended <= 1'b0;
    end else if (this_end) begin
      ended <= 1'b1;
    end
  end

  // Stage four beats, then write one word to each bin buffer
  logic [3:0][127:0] stage;
  logic              bin_pending;
  logic [7:0]        bin_pending_address;

  always_ff @(posedge clk) begin
    if (take && state == RECEIVE) begin
      stage[subcarrier[1:0]] <= s_bin_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_pending <= 1'b0;
    end else begin
      bin_pending <= take && state == RECEIVE && !equalizer_phase && (subcarrier[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (take && state == RECEIVE) begin
      bin_pending_address <= {symbol, subcarrier[3:2]};
    end
  end

  assign bin_write = bin_pending;
  assign bin_address = bin_pending_address;

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int j = 0; j < 4; j++) begin
        bin_data[a][32*j +: 32] = stage[j][32*a +: 32];
      end
    end
  end

  // Write each equalizer row to the matrix store
  logic       equalizer_pending;
  logic [5:0] equalizer_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalizer_pending <= 1'b0;
    end else if (take && state == RECEIVE && equalizer_phase) begin
      equalizer_pending <= 1'b1;
    end else if (mat_grant) begin
      equalizer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && state == RECEIVE && equalizer_phase) begin
      equalizer_row <= equalizer_count;
    end
  end

  assign mat_req = equalizer_pending;
  assign mat_write = 1'b1;
  assign mat_addr = {equalizer_row[5:2], 2'b00, equalizer_row[1:0]};

  always_comb begin
    mat_wdata = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      mat_wdata[28*a +: 14] = stage[0][32*a +: 14];
      mat_wdata[28*a + 14 +: 14] = stage[0][32*a + 16 +: 14];
    end
  end

  // Ask for the configuration at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= take && state == RECEIVE && equalizer_phase && (equalizer_count == 6'd0);
    end
  end

  // Hand the group over once its last word is written
  assign group_loaded = ((state == LOADED) || (state == DRAIN && !ended)) && !bin_pending && !equalizer_pending;

  assign busy = (state != IDLE) || bin_pending || equalizer_pending;
  assign active = busy || wake;

  // The arbiter serves ingest at once while no group runs, so a row is never overwritten before it is written.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(equalizer_pending && !mat_grant && take && equalizer_phase));

endmodule
