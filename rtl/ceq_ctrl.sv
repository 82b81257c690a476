// Sequencer

module ceq_ctrl
  import ceq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Group from ingest
  input  logic                              group_loaded,
  input  logic [6:0]                        group_symbols,
  input  logic                              group_malformed,
  input  logic                              group_discard,
  input  logic                              group_tag,
  output logic                              group_end,
  output logic                              end_tag,

  // Configuration copy
  input  logic                              config_valid,
  input  config_t                           group_config,
  input  logic                              stop_enable,

  // Rounds
  output logic [3:0]                        cycle,
  output logic                              running,
  output descriptor_t [LANES-1:0]           descriptors,

  // Coefficient sets
  output logic                              load_valid,
  output logic [3:0]                        load_subcarrier,
  input  logic                              load_ready,
  input  logic [1:0]                        set_valid,
  input  logic [1:0][3:0]                   set_subcarrier,

  // Accumulator
  input  logic                              writeback_done,
  input  logic [3:0]                        writeback_subcarrier,

  // Solver
  output logic                              job_valid,
  input  logic                              job_ready,
  output logic [3:0]                        job_subcarrier,
  output logic [3:0]                        job_pass,
  output logic [6:0]                        job_symbols,
  output logic [3:0][3:0]                   job_shift,
  output logic [3:0][2:0]                   job_bits,
  input  logic                              done_valid,
  input  logic [3:0]                        done_subcarrier,
  input  logic                              done_singular,

  // Decision store
  input  logic [3:0]                        compare_pass,
  input  logic [12:0]                       compare_changes,
  input  logic                              pass_done,
  input  logic [3:0]                        pass_done_pass,
  input  logic [12:0]                       pass_done_changes,

  // Result stage
  input  logic                              est_taken,
  output logic                              est_block,
  output logic                              status_valid,
  input  logic                              status_ready,
  output logic [255:0]                      status_data,
  output logic                              status_last,

  // Status for the ring, sent once the final status beat leaves the port
  output status_t                           status,

  output logic                              active
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    RUN,
    DISCARD,
    ENDED
  } mode_t;

  typedef enum logic [1:0] {
    ISSUE,
    WAIT_COMPARE,
    FINISHED
  } issue_t;

  mode_t      mode;
  issue_t     issue_mode;
  logic       start;
  logic [6:0] symbols;
  logic       malformed;
  logic [3:0] pass_limit;
  logic [12:0] change_threshold;

  assign running = (mode == RUN);
  assign start = (mode == CONFIG) && config_valid;
  assign pass_limit = group_config.pass_limit;
  assign change_threshold = group_config.change_threshold;

  // Round cycle
  logic round_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (running) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign round_edge = running && (cycle == 4'd15);

  // Issue pointer: next vector to issue, and its linear subcarrier index
  logic [3:0] issue_pass;
  logic [3:0] issue_subcarrier;
  logic [5:0] issue_symbol;
  logic [7:0] issue_index;
  logic [3:0] last_pass;

  assign issue_index = {issue_pass - 4'd1, issue_subcarrier};

  // Coefficient sets, accumulator banks and solver progress
  logic [1:0]      set_loaded;
  logic [1:0][7:0] set_index;
  logic [7:0]      load_index;
  logic [1:0]      uses_fetch;
  logic [1:0]      uses_equalize;
  logic [7:0]      writeback_count;
  logic [7:0]      job_count;
  logic [7:0]      done_count;
  logic [8:0]      estimate_beats;
  logic [7:0]      estimate_count;

  assign estimate_count = estimate_beats[8:1];

  function automatic logic set_ready(logic [7:0] index, logic [1:0] loaded, logic [1:0][7:0] indices, logic [1:0] valid, logic [1:0][3:0] subcarriers);
    return loaded[index[0]] && (indices[index[0]] == index) && valid[index[0]] && (subcarriers[index[0]] == index[3:0]);
  endfunction

  function automatic logic bank_free(logic [7:0] index, logic [7:0] written);
    return (index == 8'd0) || (written >= index - 8'd1);
  endfunction

  // Build the next round
  logic [6:0]              remaining;
  logic [6:0]              first_count;
  logic                    spans;
  logic                    completes;
  logic                    can_issue;
  logic [1:0]              uses_next;
  descriptor_t [LANES-1:0] round_next;

  assign remaining = symbols - {1'b0, issue_symbol};
  assign first_count = (remaining < 7'(LANES)) ? remaining : 7'(LANES);
  assign spans = (first_count < 7'(LANES)) && (symbols >= 7'(LANES)) && (issue_subcarrier != 4'd15);
  assign completes = (remaining <= 7'(LANES));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      round_next[l] = '0;
      if (7'(l) < first_count) begin
        round_next[l].valid = 1'b1;
        round_next[l].pass = issue_pass;
        round_next[l].subcarrier = issue_subcarrier;
        round_next[l].symbol = issue_symbol + 6'(l);
        round_next[l].last = ({1'b0, issue_symbol} + 7'(l) == symbols - 7'd1);
      end else if (spans) begin
        round_next[l].valid = 1'b1;
        round_next[l].pass = issue_pass;
        round_next[l].subcarrier = issue_subcarrier + 4'd1;
        round_next[l].symbol = 6'(7'(l) - first_count);
        round_next[l].last = (7'(l) - first_count == symbols - 7'd1);
      end
    end
  end

  assign can_issue = (issue_mode == ISSUE)
                  && set_ready(issue_index, set_loaded, set_index, set_valid, set_subcarrier)
                  && (issue_symbol != 6'd0 || bank_free(issue_index, writeback_count))
                  && (!spans || (set_ready(issue_index + 8'd1, set_loaded, set_index, set_valid, set_subcarrier)
                                 && bank_free(issue_index + 8'd1, writeback_count)));

  always_comb begin
    uses_next = '0;
    uses_next[issue_subcarrier[0]] = 1'b1;
    if (spans) begin
      uses_next[!issue_subcarrier[0]] = 1'b1;
    end
  end

  // Stop rule
  logic            changed_seen;
  logic [7:0][12:0] changes;
  logic [3:0]      compared_passes;
  logic            last_pass_final;
  logic            changes_over_threshold;
  logic [12:0]     stop_threshold;

  // The running count changes only in cycle 8 of a round, so the comparison is registered ahead of the test in cycle 15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changes_over_threshold <= 1'b0;
    end else begin
      changes_over_threshold <= (compare_changes > stop_threshold);
    end
  end

  // No-progress stop (register map version 3): the change count of the last compared pass, and whether that pass
  // changed at least as many decisions as the pass before it. Both are taken once, when a pass has been compared.
  logic [12:0]     previous_changes;
  logic            no_progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_changes <= '0;
      no_progress <= 1'b0;
    end else if (pass_done) begin
      previous_changes <= pass_done_changes;
      no_progress <= (pass_done_changes >= previous_changes);
    end
  end

  // With the rule enabled, no pass after the first goes on before it has been compared, and a pass without
  // progress ends the group through the threshold tests, since the threshold then admits every count.
  assign stop_threshold = (stop_enable && no_progress) ? '1 : change_threshold;
  assign changed_seen = (issue_pass == 4'd1) || (!stop_enable && (compare_pass == issue_pass) && changes_over_threshold);
  assign last_pass_final = (last_pass >= pass_limit) || ((last_pass >= 4'd2) && (changes[last_pass[2:0] - 3'd1] <= stop_threshold));

  // Step the rounds and passes
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      descriptors <= '0;
      uses_fetch <= '0;
      uses_equalize <= '0;
    end else if (round_edge) begin
      descriptors <= can_issue ? round_next : '0;
      uses_fetch <= can_issue ? uses_next : 2'b00;
      uses_equalize <= uses_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_mode <= ISSUE;
      issue_pass <= 4'd1;
      issue_subcarrier <= '0;
      issue_symbol <= '0;
      last_pass <= '0;
    end else if (start) begin
      issue_mode <= ISSUE;
      issue_pass <= 4'd1;
      issue_subcarrier <= '0;
      issue_symbol <= '0;
      last_pass <= '0;
    end else if (running) begin
      if (round_edge && can_issue) begin
        if (spans) begin
          issue_subcarrier <= issue_subcarrier + 4'd1;
          issue_symbol <= 6'(7'(LANES) - first_count);
        end else if (completes && issue_subcarrier != 4'd15) begin
          issue_subcarrier <= issue_subcarrier + 4'd1;
          issue_symbol <= '0;
        end else if (completes) begin
          issue_pass <= issue_pass + 4'd1;
          issue_subcarrier <= '0;
          issue_symbol <= '0;
          last_pass <= issue_pass;
          if (!(issue_pass < pass_limit && changed_seen)) begin
            issue_mode <= WAIT_COMPARE;
          end
        end else begin
          issue_symbol <= issue_symbol + 6'(LANES);
        end
      end
      if (issue_mode == WAIT_COMPARE && compared_passes >= last_pass) begin
        issue_mode <= last_pass_final ? FINISHED : ISSUE;
      end
    end
  end

  // Load coefficient sets ahead of the rounds, never at a round edge
  logic load_set;
  logic load_solved;

  assign load_set = load_index[0];
  assign load_solved = (load_index < 8'd16) || ((done_count >= load_index - 8'd15) && (estimate_count >= load_index - 8'd15));
  assign load_valid = running
                   && (issue_mode != FINISHED)
                   && (load_index < {pass_limit, 4'd0})
                   && (load_index <= issue_index + 8'd1)
                   && load_solved
                   && !uses_fetch[load_set]
                   && !uses_equalize[load_set]
                   && (cycle != 4'd15);
  assign load_subcarrier = load_index[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      set_loaded <= '0;
      load_index <= '0;
    end else if (load_valid && load_ready) begin
      set_loaded[load_set] <= 1'b1;
      set_index[load_set] <= load_index;
      load_index <= load_index + 8'd1;
    end
  end

  // Offer each subcarrier to the solver after its write-back
  assign job_valid = running && (job_count < writeback_count);
  assign job_subcarrier = job_count[3:0];
  assign job_pass = job_count[7:4] + 4'd1;
  assign job_symbols = symbols;
  assign job_shift = group_config.slicer_shift;
  assign job_bits = group_config.axis_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      writeback_count <= '0;
      job_count <= '0;
    end else begin
      if (writeback_done) begin
        writeback_count <= writeback_count + 8'd1;
      end
      if (job_valid && job_ready) begin
        job_count <= job_count + 8'd1;
      end
    end
  end

  // Collect the solver's singular flags a pass at a time
  logic [15:0] singular_work;
  logic [15:0] singular_pass;
  logic [15:0] singular_next;

  always_comb begin
    singular_next = singular_work;
    singular_next[done_subcarrier] = done_singular;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_count <= '0;
      singular_work <= '0;
      singular_pass <= '0;
    end else if (done_valid) begin
      done_count <= done_count + 8'd1;
      if (done_subcarrier == 4'd15) begin
        singular_pass <= singular_next;
        singular_work <= '0;
      end else begin
        singular_work <= singular_next;
      end
    end
  end

  // Count estimate beats and compared passes
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      estimate_beats <= '0;
      compared_passes <= '0;
      changes <= '0;
    end else begin
      if (est_taken) begin
        estimate_beats <= estimate_beats + 9'd1;
      end
      if (pass_done) begin
        compared_passes <= pass_done_pass;
        changes[pass_done_pass[2:0] - 3'd1] <= pass_done_changes;
      end
    end
  end

  // Status beat of each pass after its estimate beats
  logic [3:0]  status_pass;
  logic        status_due;
  logic        status_final;
  logic [7:0]  status_subcarriers;
  logic [12:0] status_changes;
  logic        status_taken;

  assign status_subcarriers = {status_pass, 4'd0};
  assign status_due = running
                   && (compared_passes >= status_pass)
                   && (done_count >= status_subcarriers)
                   && (estimate_count >= status_subcarriers);
  assign status_changes = changes[status_pass[2:0] - 3'd1];
  assign status_final = (mode == DISCARD) || (status_pass >= pass_limit) || ((status_pass >= 4'd2) && (status_changes <= stop_threshold));
  assign status_valid = status_due || (mode == DISCARD);
  assign status_last = status_final;
  assign status_taken = status_valid && status_ready;
  assign est_block = (estimate_count >= status_subcarriers);

  always_comb begin
    status_data = '0;
    if (mode != DISCARD) begin
      status_data[3:0] = status_pass;
      status_data[16:4] = status_changes;
      status_data[32:17] = singular_pass;
      status_data[41:35] = symbols;
    end
    status_data[33] = status_final;
    status_data[34] = malformed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      status_pass <= 4'd1;
    end else if (status_taken && !status_final) begin
      status_pass <= status_pass + 4'd1;
    end
  end

  // Group mode. The tag of the group taken lets ENDED leave once ingest holds another group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      symbols <= '0;
      malformed <= 1'b0;
      end_tag <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          if (group_loaded) begin
            mode <= group_discard ? DISCARD : CONFIG;
            symbols <= group_discard ? 7'd0 : group_symbols;
            malformed <= group_malformed;
            end_tag <= group_tag;
          end
        end
        CONFIG: begin
          if (config_valid) begin
            mode <= RUN;
          end
        end
        RUN: begin
          if (status_taken && status_final) begin
            mode <= ENDED;
          end
        end
        DISCARD: begin
          if (status_taken) begin
            mode <= ENDED;
          end
        end
        ENDED: begin
          if (!(group_loaded && group_tag == end_tag)) begin
            mode <= IDLE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  assign group_end = (mode == ENDED);

  // Keep the group's outcome for the ring
  always_ff @(posedge clk) begin
    if (status_taken && status_final) begin
      status.malformed <= malformed;
      status.symbols <= symbols;
      if (mode == DISCARD) begin
        status.singular <= '0;
        status.passes <= '0;
        status.changes <= '0;
      end else begin
        status.singular <= singular_pass;
        status.passes <= status_pass;
        status.changes <= changes;
      end
    end
  end

  assign active = (mode != IDLE) || group_loaded;

  // Writes-back and solutions come in subcarrier order, and a pass's flags are sent before the next pass completes.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(writeback_done && writeback_subcarrier != writeback_count[3:0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(done_valid && done_subcarrier != done_count[3:0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(status_due && done_count >= status_subcarriers + 8'd16));

  // With the rule enabled, a status beat of pass 2 or later is offered while that pass is the last compared one,
  // so the flag that its final bit reads belongs to it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (stop_enable && status_due && mode == RUN && status_pass >= 4'd2) |-> (compared_passes == status_pass));

  // The issue test reads a comparison registered one cycle earlier, so the running count must hold into it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_edge |-> ($stable(compare_changes) && $stable(compare_pass)));

endmodule
