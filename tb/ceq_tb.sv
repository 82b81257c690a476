// Engine top-level testbench

module ceq_tb;

  import ceq_pkg::*;
  import ceq_model_pkg::*;
  import ceq_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.889;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SAMPLE_LEAD_NS = 0.010;
  localparam real DRIVE_DELAY_NS = 0.050;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_bin_tdata = '0;
  logic s_bin_tvalid = 1'b0;
  logic s_bin_tlast = 1'b0;
  wire s_bin_tready;
  wire [255:0] m_res_tdata;
  wire [1:0] m_res_tuser;
  wire m_res_tvalid;
  wire m_res_tlast;
  logic m_res_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ceq_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_bin_tdata(s_bin_tdata),
    .s_bin_tvalid(s_bin_tvalid),
    .s_bin_tlast(s_bin_tlast),
    .s_bin_tready(s_bin_tready),
    .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random sources: one for stimulus, one for timing
  tb_random stimulus_random;
  tb_random timing_random;
  group_builder builder;
  ceq_model model;

  // Clock bookkeeping
  event core_sample_event;
  event ring_sample_event;
  longint core_edges = 0;
  longint ring_edges = 0;
  realtime core_last_edge = 0.0;
  realtime ring_last_edge = 0.0;

  // Clocks
  initial begin : core_clock_generator
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns - SAMPLE_LEAD_NS);
      ->core_sample_event;
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      core_edges++;
      core_last_edge = $realtime;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : ring_clock_generator
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    // Start the ring clock at a seed-dependent phase so that runs see different crossings
    #(0.7 + 0.211 * real'(phase_seed % 13));
    forever begin
      #(RING_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      ->ring_sample_event;
      #(SAMPLE_LEAD_NS);
      ring_clk = 1'b1;
      ring_edges++;
      ring_last_edge = $realtime;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // True when t is clear of both clocks' sampling windows
  function automatic bit time_is_safe(realtime t);
    real phase;
    phase = t - core_last_edge;
    while (phase >= core_period_ns) phase -= core_period_ns;
    if (phase < DRIVE_DELAY_NS + 0.02 || phase > core_period_ns - SAMPLE_LEAD_NS - 0.02) return 0;
    phase = t - ring_last_edge;
    while (phase >= RING_PERIOD_NS) phase -= RING_PERIOD_NS;
    if (phase < DRIVE_DELAY_NS + 0.02 || phase > RING_PERIOD_NS - SAMPLE_LEAD_NS - 0.02) return 0;
    return 1;
  endfunction

  // Core-side state
  longint core_cycle = 0;
  longint unstalled_cycles = 0;
  bit core_checks_on = 0;
  bit core_in_reset = 0;
  int core_release_samples = 0;
  int core_resets_seen = 0;
  bit random_inputs = 0;
  longint watchdog_cycles = 400000;
  longint last_result_cycle = 0;
  longint last_bin_cycle = 0;

  // Result stream state
  bit result_previous_valid = 0;
  bit result_previous_ready = 0;
  bit result_hold = 0;
  logic [255:0] result_hold_data = '0;
  logic [1:0] result_hold_user = '0;
  bit result_hold_last = 0;
  group_expectation expected_groups[$];
  longint beats_expected_total = 0;
  longint beats_matched_total = 0;
  int groups_finished = 0;
  int groups_dropped = 0;

  // Workload figure
  bit measure_workload = 0;
  longint workload_unstalled = 0;
  longint workload_vectors = 0;

  // Rate check with ready held at 1
  bit check_rate = 0;

  // Bin source state
  group_expectation send_queue[$];
  group_expectation sending = null;
  int send_index = 0;
  int bin_gap_percent = 0;
  longint source_start_cycle = 0;
  bit next_bin_valid = 0;
  logic [127:0] next_bin_data = '0;
  bit next_bin_last = 0;
  int groups_sent = 0;
  int groups_started = 0;

  // Idle wake check
  bit check_sleep = 0;
  int quiet_samples = 0;
  longint wake_cycle = -1;
  bit previous_bin_valid = 0;
  int ready_high_quiet = 0;
  int wake_checks = 0;
  longint final_offer_cycle = -1;
  int final_wait_checks = 0;
  longint stalled_cycles = 0;
  longint bins_during_stall = 0;

  // DMA behaviour
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURSTY,
    READY_AFTER_VALID
  } ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 70;
  int hold_final_cycles = 0;
  int hold_final_count = 0;
  bit ready_held_low = 0;
  bit bursty_low = 0;
  int after_valid_wait = 0;
  bit next_ready = 0;

  // Ring-side state
  longint ring_cycle = 0;
  bit ring_checks_on = 0;
  bit ring_in_reset = 0;
  int ring_edges_after_release = 0;
  int ring_resets_seen = 0;
  logic [31:0] control_register = 32'h0000_0008;
  logic [31:0] threshold_register = '0;
  logic [31:0] stop_register = '0;
  logic [31:0] stream_registers[4] = '{default: 32'h0000_0001};
  logic [31:0] committed_status = '0;
  logic [31:0] committed_changes[8] = '{default: '0};
  bit committed_groups_valid = 1;
  bit groups_known = 1;
  int groups_count = 0;
  int copy_boundary = -1;

  status_entry pending_status[$];
  status_entry last_committed = null;
  longint last_commit_cycle = 0;

  typedef struct {
    logic [47:0] frame;
  } ring_request_t;
  ring_request_t ring_queue[$];
  longint status_read_times[$];
  int ring_traffic_percent = 0;
  bit ring_probe_writes = 0;
  bit drive_ring_valid = 0;
  logic [47:0] drive_ring_frame = '0;
  bit ring_expect_valid = 0;
  logic [47:0] ring_expect_frame = '0;
  bit ring_expect_served = 0;
  logic [47:0] ring_taken_frame = '0;
  longint ring_frames_checked = 0;
  longint ring_frames_served = 0;
  longint ring_frames_dropped = 0;
  longint status_reads_checked = 0;

  // Failure report
  function automatic void fail(string message);
    $display("%s", message);
    $display("BENCH FAIL: test %s, seed %0d, at %0.3f ns, core cycle %0d, ring cycle %0d",
             test_name, seed, $realtime, core_cycle, ring_cycle);
    $error("check failed");
    $finish;
  endfunction

  // Slicer and equalizer of the interface, for checks that do not rest on the model
  function automatic int slice_index(int value, int axis_bits, int slicer_shift);
    int t;
    int level;
    int limit;
    t = value >>> (slicer_shift + 1);
    level = 2 * t + 1;
    limit = (1 << axis_bits) - 1;
    if (level > limit) level = limit;
    if (level < -limit) level = -limit;
    return (level + 63) / 2;
  endfunction

  function automatic int round_shift12(longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 12;
    remainder = value - (quotient <<< 12);
    if (remainder > 2048 || (remainder == 2048 && quotient[0])) quotient++;
    if (quotient > 32767) quotient = 32767;
    if (quotient < -32768) quotient = -32768;
    return int'(quotient);
  endfunction

  function automatic void preamble_equalize(group_stimulus g, int k, int n, int s, output int x_re, output int x_im);
    longint sum_re;
    longint sum_im;
    sum_re = 0;
    sum_im = 0;
    for (int a = 0; a < 4; a++) begin
      int w_re;
      int w_im;
      int y_re;
      int y_im;
      g.coefficient(k, s, a, w_re, w_im);
      g.bin(n, k, a, y_re, y_im);
      sum_re += longint'(w_re) * y_re - longint'(w_im) * y_im;
      sum_im += longint'(w_re) * y_im + longint'(w_im) * y_re;
    end
    x_re = round_shift12(sum_re);
    x_im = round_shift12(sum_im);
  endfunction

  // Rules of the interface that a beat must follow whatever the arithmetic
  function automatic string beat_rules(group_expectation g, expected_set e, logic [1:0] kind, logic [255:0] data, bit last);
    string text;
    int symbols;
    text = "";
    symbols = e.symbols;
    case (kind)
      BEAT_VECTOR: begin
        int i;
        int pass;
        int k;
        int n;
        i = g.vector_count;
        if (symbols == 0) return "vector beat in a group that was discarded";
        pass = i / (16 * symbols) + 1;
        k = (i % (16 * symbols)) / symbols;
        n = i % symbols;
        if (vector_pass(data) != pass || vector_subcarrier(data) != k || vector_symbol(data) != n) begin
          text = {text, $sformatf("vector %0d should be pass %0d, subcarrier %0d, symbol %0d; ", i, pass, k, n)};
        end
        if (data[255:194] != '0) text = {text, "bits 255:194 not zero; "};
        for (int s = 0; s < 4; s++) begin
          int x_re;
          int x_im;
          logic [11:0] decision;
          x_re = int'(signed'(data[32 * s +: 16]));
          x_im = int'(signed'(data[32 * s + 16 +: 16]));
          decision = {6'(slice_index(x_im, e.config_used.axis_bits[s], e.config_used.slicer_shift[s])),
                      6'(slice_index(x_re, e.config_used.axis_bits[s], e.config_used.slicer_shift[s]))};
          if (data[128 + 12 * s +: 12] != decision) text = {text, $sformatf("decision of stream %0d is not the slice of x; ", s)};
          if (pass == 1) begin
            if (!data[176 + s]) text = {text, $sformatf("change flag %0d clear in pass 1; ", s)};
          end else if (k < 16 && n < 64) begin
            if (data[176 + s] != (data[128 + 12 * s +: 12] != g.decisions[k][n][s])) begin
              text = {text, $sformatf("change flag %0d disagrees with the previous pass; ", s)};
            end
          end
          if (g.stimulus.expect_all_singular && k < 16 && n < 64) begin
            int p_re;
            int p_im;
            preamble_equalize(g.stimulus, k, n, s, p_re, p_im);
            if (p_re != x_re || p_im != x_im) begin
              text = {text, $sformatf("x[%0d] is not the preamble equalizer's %s; ", s, complex_text(p_re, p_im))};
            end
          end
        end
      end
      BEAT_ESTIMATE: begin
        int i;
        i = g.estimate_count;
        if (estimate_pass(data) != i / 32 + 1 || estimate_subcarrier(data) != (i % 32) / 2 || data[232] != i[0]) begin
          text = {text, $sformatf("estimate %0d should be pass %0d, subcarrier %0d, half %0d; ", i, i / 32 + 1, (i % 32) / 2, i % 2)};
        end
        if (data[255:254] != '0) text = {text, "bits 255:254 not zero; "};
        if (g.stimulus.expect_all_singular && !data[233]) text = {text, "singular flag clear; "};
      end
      BEAT_STATUS: begin
        int pass;
        int changes;
        bit final_pass;
        pass = status_pass(data);
        changes = int'(data[16:4]);
        final_pass = data[33];
        if (data[255:42] != '0) text = {text, "bits 255:42 not zero; "};
        if (final_pass != last) text = {text, "final flag differs from tlast; "};
        if (g.stimulus.expect_discarded) begin
          if (pass != 0 || changes != 0 || !data[34] || !final_pass) text = {text, "a discarded group needs pass 0, no changes, malformed and final; "};
        end else begin
          if (pass != g.status_count + 1) text = {text, $sformatf("status beat %0d carries pass %0d; ", g.status_count, pass)};
          if (final_pass != (pass == e.config_used.pass_limit || (pass >= 2 && changes <= e.config_used.change_threshold)
                             || (e.config_used.stop != 0 && pass >= 2 && changes >= g.status_changes[pass - 1]))) begin
            text = {text, "final flag breaks the stop rules; "};
          end
          if (g.stimulus.expect_symbols >= 0 && int'(data[41:35]) != g.stimulus.expect_symbols) begin
            text = {text, $sformatf("symbols should be %0d; ", g.stimulus.expect_symbols)};
          end
          if (final_pass && g.stimulus.expect_passes >= 0 && pass != g.stimulus.expect_passes) begin
            text = {text, $sformatf("the group should end after pass %0d; ", g.stimulus.expect_passes)};
          end
          if (g.stimulus.expect_all_singular && data[32:17] != 16'hFFFF) text = {text, "singular flags should all be set; "};
        end
        if (data[34] != g.stimulus.expect_malformed) text = {text, $sformatf("malformed flag should be %0d; ", g.stimulus.expect_malformed)};
      end
      default: text = "unknown beat kind; ";
    endcase
    return text;
  endfunction

  // Ordering rules and the model's beat for one alternative
  function automatic string match_alternative(group_expectation g, expected_set e, logic [1:0] kind,
                                              logic [255:0] data, bit last, output beat_t expected, output bit have_expected);
    have_expected = 0;
    expected.kind = kind;
    expected.data = '0;
    expected.last = 0;
    case (kind)
      BEAT_VECTOR: begin
        int pass;
        int k;
        if (g.vector_count >= e.vector_beats.size()) return "vector beat beyond the group's vectors";
        expected = e.vector_beats[g.vector_count];
        have_expected = 1;
        pass = vector_pass(expected.data);
        k = vector_subcarrier(expected.data);
        if (pass >= 2 && pass <= 9 && g.estimate_count < e.estimate_needed[pass - 1][k]) begin
          return $sformatf("vector beat of pass %0d, subcarrier %0d before the estimate beats of pass %0d for it", pass, k, pass - 1);
        end
      end
      BEAT_ESTIMATE: begin
        if (g.estimate_count >= e.estimate_beats.size()) return "estimate beat beyond the group's estimates";
        expected = e.estimate_beats[g.estimate_count];
        have_expected = 1;
      end
      BEAT_STATUS: begin
        int pass;
        if (g.status_count >= e.status_beats.size()) return "status beat beyond the group's status beats";
        expected = e.status_beats[g.status_count];
        have_expected = 1;
        pass = status_pass(expected.data);
        if (pass < 10 && g.estimate_count < e.estimate_end[pass]) begin
          return $sformatf("status beat of pass %0d before the last estimate beat of that pass", pass);
        end
        if (expected.last && (g.vector_count < e.vector_beats.size() || g.estimate_count < e.estimate_beats.size())) begin
          return "final status beat before the group's other beats";
        end
      end
      default: return "unknown beat kind";
    endcase
    if (expected.kind !== kind || expected.data !== data || expected.last !== last) return "beat differs from the model";
    return "";
  endfunction

  // One result beat taken by the DMA
  function automatic void result_transfer(logic [1:0] kind, logic [255:0] data, bit last);
    group_expectation g;
    expected_set chosen;
    string first_reason;
    beat_t first_expected;
    bit first_have;
    expected_set first_set;
    string rules;
    if (expected_groups.size() == 0) begin
      fail({"result beat taken with no group outstanding:\n", beat_text(kind, data, last)});
    end
    g = expected_groups[0];
    first_reason = "";
    first_set = null;
    first_have = 0;
    foreach (g.alternatives[i]) begin
      if (g.alternatives[i].alive) begin
        beat_t expected;
        bit have;
        string reason;
        reason = match_alternative(g, g.alternatives[i], kind, data, last, expected, have);
        if (reason != "") begin
          if (first_set == null) begin
            first_set = g.alternatives[i];
            first_reason = reason;
            first_expected = expected;
            first_have = have;
          end
          g.alternatives[i].alive = 0;
        end
      end
    end
    chosen = g.first_alive();
    if (chosen == null) begin
      string text;
      text = $sformatf("Result beat %0d of group %0d (%s) is wrong: %s\n", g.matched_beats(), g.stimulus.id,
                       g.stimulus.label, first_reason);
      text = {text, $sformatf("  configuration %s, %0d of %0d vector, %0d of %0d estimate, %0d of %0d status beats taken before it\n",
                              config_text(first_set.config_used), g.vector_count, first_set.vector_beats.size(),
                              g.estimate_count, first_set.estimate_beats.size(), g.status_count, first_set.status_beats.size())};
      if (first_have) begin
        string model_rules;
        string engine_rules;
        text = {text, compare_text(first_expected, kind, data, last)};
        model_rules = beat_rules(g, first_set, first_expected.kind, first_expected.data, first_expected.last);
        engine_rules = beat_rules(g, first_set, kind, data, last);
        text = {text, $sformatf("  interface rules on the model's beat: %s\n", model_rules == "" ? "kept" : model_rules)};
        text = {text, $sformatf("  interface rules on the engine's beat: %s", engine_rules == "" ? "kept" : engine_rules)};
      end else begin
        text = {text, beat_text(kind, data, last)};
      end
      fail(text);
    end

    rules = beat_rules(g, chosen, kind, data, last);
    if (rules != "") begin
      fail($sformatf("Result beat %0d of group %0d (%s) matches the model but breaks the interface: %s\n%s",
                     g.matched_beats(), g.stimulus.id, g.stimulus.label, rules, beat_text(kind, data, last)));
    end

    // Record the beat
    case (kind)
      BEAT_VECTOR: begin
        int k;
        int n;
        int pass;
        k = vector_subcarrier(data);
        n = vector_symbol(data);
        pass = vector_pass(data);
        for (int s = 0; s < 4; s++) begin
          g.decisions[k][n][s] = data[128 + 12 * s +: 12];
          if (data[176 + s] && pass <= 8) g.changes_of_pass[pass]++;
        end
        g.vector_count++;
        if (g.vector_count == chosen.vector_beats.size()) begin
          g.last_vector_cycle = core_cycle;
          g.last_vector_unstalled = unstalled_cycles;
          expect_status(g, chosen);
        end
      end
      BEAT_ESTIMATE: g.estimate_count++;
      default: begin
        if (status_pass(data) <= 8) g.status_changes[status_pass(data)] = int'(data[16:4]);
        g.status_count++;
      end
    endcase
    beats_matched_total++;
    last_result_cycle = core_cycle;

    if (last) group_finished(g, chosen);
  endfunction

  // Group complete: figures, registers and progress
  function automatic void group_finished(group_expectation g, expected_set chosen);
    longint cycles;
    longint unstalled;
    string malformed_text;
    string changes_text;
    malformed_text = "";
    if (chosen.malformed) malformed_text = " malformed";
    void'(expected_groups.pop_front());
    g.finished = 1;
    foreach (g.alternatives[i]) if (g.alternatives[i] == chosen) g.chosen_alternative = i;
    groups_finished++;
    beats_expected_total += chosen.vector_beats.size() + chosen.estimate_beats.size() + chosen.status_beats.size();
    cycles = g.first_vector_seen ? g.last_vector_cycle - g.first_vector_cycle + 1 : 0;
    unstalled = g.first_vector_seen ? g.last_vector_unstalled - g.first_vector_unstalled : 0;
    changes_text = "";
    for (int p = 1; p <= chosen.passes && p <= 8; p++) changes_text = {changes_text, $sformatf(" %0d", g.status_changes[p])};
    $display("[%0d] group %0d %s: %0d passes, N %0d%s, changes%s, %0d beats, %0d cycles (%0d unstalled) first to last vector",
             core_cycle, g.stimulus.id, g.stimulus.label, chosen.passes, chosen.symbols, malformed_text, changes_text,
             g.matched_beats(), cycles, unstalled);

    // Each status beat counts the change flags of its pass
    for (int p = 1; p <= chosen.passes && p <= 8; p++) begin
      if (g.status_changes[p] != g.changes_of_pass[p]) begin
        fail($sformatf("group %0d: the status beat of pass %0d counts %0d changes, its vector beats flag %0d", g.stimulus.id, p,
                       g.status_changes[p], g.changes_of_pass[p]));
      end
    end

    // Count the workload figure over every group of the run
    if (measure_workload && chosen.vector_beats.size() > 0) begin
      workload_unstalled += unstalled;
      workload_vectors += chosen.vector_beats.size();
    end

    // Check the rate with ready held at 1: each pass within its rounds and one pipeline fill, or the solver's bound
    if (check_rate && chosen.vector_beats.size() > 0) begin
      longint bound;
      longint pass_cycles;
      pass_cycles = 16 * ((16 * chosen.symbols + LANES - 1) / LANES) + 64;
      if (pass_cycles < 16 * 160) pass_cycles = 16 * 160;
      bound = chosen.passes * pass_cycles;
      $display("  rate: %0d cycles for %0d passes, limit %0d", cycles, chosen.passes, bound);
      if (cycles > bound) fail($sformatf("group %0d took %0d cycles from first to last vector, over the limit of %0d", g.stimulus.id, cycles, bound));
    end

    // Expect the ring registers to follow
    if (g.status == null) expect_status(g, chosen);
    g.status.required = 1;
    g.status.settle_cycle = ring_cycle + 24;
    status_read_times.push_back(ring_cycle + 25);
  endfunction

  // The status may reach the ring as soon as the engine has it, which can be before the final beat is taken
  function automatic void expect_status(group_expectation g, expected_set chosen);
    status_entry entry;
    groups_count = (groups_count + 1) % 16;
    entry = new();
    entry.status = chosen.status_image(groups_count);
    for (int p = 0; p < 8; p++) entry.changes[p] = 32'(chosen.changes[p]);
    entry.required = 0;
    entry.groups_valid = groups_known;
    pending_status.push_back(entry);
    g.status = entry;
  endfunction

  // Result stream, sampled before the edge
  function automatic void result_sample(bit unstalled_now);
    if (m_res_tvalid) begin
      if (result_hold && (m_res_tdata !== result_hold_data || m_res_tuser !== result_hold_user || m_res_tlast !== result_hold_last)) begin
        fail({"result beat changed before it was taken; it was:\n", beat_text(result_hold_user, result_hold_data, result_hold_last),
              "  and is now:\n", beat_text(m_res_tuser, m_res_tdata, m_res_tlast)});
      end
      if (m_res_tuser == BEAT_VECTOR && expected_groups.size() > 0) begin
        group_expectation g;
        g = expected_groups[0];
        if (!g.first_vector_seen && g.vector_count == 0) begin
          g.first_vector_seen = 1;
          g.first_vector_cycle = core_cycle;
          g.first_vector_unstalled = unstalled_cycles - longint'(unstalled_now);
        end
      end
      if (m_res_tready) result_transfer(m_res_tuser, m_res_tdata, m_res_tlast);
    end else if (result_hold) begin
      fail({"m_res_tvalid fell before the beat was taken:\n", beat_text(result_hold_user, result_hold_data, result_hold_last)});
    end
    if (m_res_tlast && m_res_tvalid && m_res_tuser != BEAT_STATUS) fail("m_res_tlast set on a beat that is not a status beat");
    if (m_res_tvalid && m_res_tlast && !result_hold) final_offer_cycle = core_cycle;
    result_hold = m_res_tvalid && !m_res_tready;
    result_hold_data = m_res_tdata;
    result_hold_user = m_res_tuser;
    result_hold_last = m_res_tlast;
  endfunction

  // Bin stream, sampled before the edge
  function automatic void bin_sample();
    bit accepted;
    accepted = s_bin_tvalid && s_bin_tready;
    if (accepted) begin
      if (sending == null) fail("bin beat taken with no group being sent");
      if (m_res_tvalid && !m_res_tready) bins_during_stall++;
      if (send_index == 0) begin
        sending.started = 1;
        sending.first_beat_cycle = core_cycle;
        groups_started++;
        expected_groups.push_back(sending);
      end
      if (sending.stimulus.last[send_index] && sending.stimulus.expect_discarded) expect_status(sending, sending.first_alive());
      send_index++;
      last_bin_cycle = core_cycle;
      if (send_index == sending.stimulus.beats()) sending = null;
    end

    // Once the final status beat is in the result stage, a waiting group is taken whatever the DMA does. The
    // engine raises s_bin_tready only for a source that offers a beat, so the check starts with s_bin_tvalid.
    if (final_offer_cycle >= 0) begin
      if (s_bin_tready || !s_bin_tvalid) begin
        if (s_bin_tready && final_offer_cycle < core_cycle) final_wait_checks++;
        final_offer_cycle = -1;
      end else if (core_cycle - final_offer_cycle >= 4) begin
        fail($sformatf("s_bin_tready still low %0d cycles after the final status beat was offered to a DMA with m_res_tready %0d, while a bin beat waits",
                       core_cycle - final_offer_cycle, m_res_tready));
      end
    end

    // Wake from idle: ready rises at the third edge after valid is first seen
    if (wake_cycle >= 0) begin
      longint age;
      age = core_cycle - wake_cycle;
      if (age <= 3 && s_bin_tready) fail($sformatf("s_bin_tready rose %0d edges after s_bin_tvalid woke an idle engine, not 3", age - 1));
      if (age == 4) begin
        if (!s_bin_tready) fail("s_bin_tready did not rise at the third edge after s_bin_tvalid woke an idle engine");
        wake_cycle = -1;
        wake_checks++;
      end
    end
    if (s_bin_tvalid && !previous_bin_valid && !s_bin_tready && quiet_samples >= 16) begin
      wake_cycle = core_cycle;
    end
    if (!s_bin_tvalid && !s_bin_tready && expected_groups.size() == 0 && !m_res_tvalid) quiet_samples++;
    else quiet_samples = 0;

    // An engine with nothing loaded lets s_bin_tready fall before it stops its clock
    if (!s_bin_tvalid && s_bin_tready && expected_groups.size() == 0 && !m_res_tvalid) ready_high_quiet++;
    else ready_high_quiet = 0;
    if (check_sleep && ready_high_quiet > 256) fail("s_bin_tready stayed high for 256 cycles with no group loaded and no beat offered");
    previous_bin_valid = s_bin_tvalid;

    // Choose the next beat
    if (!(next_bin_valid && !accepted)) begin
      next_bin_valid = 0;
      if (sending == null && send_queue.size() > 0 && core_cycle >= source_start_cycle) begin
        sending = send_queue.pop_front();
        send_index = 0;
      end
      if (sending != null && !timing_random.chance(bin_gap_percent)) begin
        next_bin_valid = 1;
        next_bin_data = sending.stimulus.data[send_index];
        next_bin_last = sending.stimulus.last[send_index];
      end else begin
        next_bin_data = {timing_random.next(), timing_random.next()};
        next_bin_last = timing_random.chance(50);
      end
    end
  endfunction

  // True when the only beat the front group still owes is its final status beat
  function automatic bit final_beat_next();
    group_expectation g;
    expected_set e;
    if (expected_groups.size() == 0) return 0;
    g = expected_groups[0];
    e = g.first_alive();
    if (e == null) return 0;
    return g.vector_count == e.vector_beats.size() && g.estimate_count == e.estimate_beats.size()
           && g.status_count == e.status_beats.size() - 1;
  endfunction

  // Ready of the DMA for the next cycle
  function automatic bit dma_ready();
    bit transferred;
    transferred = m_res_tvalid && m_res_tready;

    if (ready_held_low) return 0;

    // Hold the final status beat: ready stays low from before it is offered until it has waited long enough
    if (transferred) hold_final_count = 0;
    if (hold_final_cycles > 0 && final_beat_next()) begin
      if (m_res_tvalid && m_res_tlast) hold_final_count++;
      if (hold_final_count <= hold_final_cycles) return 0;
    end
    case (ready_mode)
      READY_HIGH: return 1;
      READY_RANDOM: return timing_random.chance(ready_percent);
      READY_BURSTY: begin
        // Long stretches low, with a rare very long one
        if (bursty_low) begin
          if (timing_random.chance(4)) bursty_low = 0;
        end else if (timing_random.chance(8)) begin
          bursty_low = 1;
        end
        if (timing_random.chance(1) && timing_random.chance(10)) after_valid_wait = 300;
        if (after_valid_wait > 0) begin
          after_valid_wait--;
          return 0;
        end
        return !bursty_low && timing_random.chance(80);
      end
      READY_AFTER_VALID: begin
        if (transferred || !m_res_tvalid) begin
          after_valid_wait = timing_random.range(0, 2);
          return 0;
        end
        if (after_valid_wait > 0) begin
          after_valid_wait--;
          return 0;
        end
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  // Core reset seen: everything loaded is gone
  function automatic void core_reset_seen();
    groups_dropped += expected_groups.size();
    if (expected_groups.size() > 0) $display("[%0d] core reset drops %0d loaded groups", core_cycle, expected_groups.size());
    expected_groups.delete();
    if (sending != null && send_index > 0) begin
      groups_dropped++;
      sending = null;
      next_bin_valid = 0;
    end
    result_hold = 0;
    wake_cycle = -1;
    final_offer_cycle = -1;
    quiet_samples = 0;
    hold_final_count = 0;
    foreach (pending_status[i]) pending_status[i].required = 0;
    if (core_resets_seen > 0) groups_known = 0;
    core_resets_seen++;
  endfunction

  // Core domain, once a cycle
  function automatic void core_sample();
    bit unstalled_now;
    core_cycle++;

    if (random_inputs) begin
      next_bin_valid = timing_random.chance(50);
      next_bin_data = {timing_random.next(), timing_random.next()};
      next_bin_last = timing_random.chance(20);
      next_ready = timing_random.chance(50);
      return;
    end

    if (!core_rst_n) begin
      if (core_checks_on || core_edges > 0) begin
        if (s_bin_tready !== 1'b0) fail("s_bin_tready is not 0 while core_rst_n is low");
        if (m_res_tvalid !== 1'b0) fail("m_res_tvalid is not 0 while core_rst_n is low");
      end
      if (!core_in_reset) core_reset_seen();
      core_checks_on = 1;
      core_in_reset = 1;
      core_release_samples = 0;
      result_previous_valid = 0;
      result_previous_ready = 0;
      next_ready = (ready_mode == READY_AFTER_VALID) ? 0 : dma_ready();
      bin_sample_in_reset();
      return;
    end
    if (!core_checks_on) return;
    core_in_reset = 0;

    // No handshake for the first cycles after release
    core_release_samples++;
    if (core_release_samples <= 4 && s_bin_tready) begin
      fail($sformatf("s_bin_tready rose %0d cycles after core_rst_n, before the fifth", core_release_samples));
    end

    // Handshake outputs are known once the reset has acted
    if ($isunknown({s_bin_tready, m_res_tvalid})) fail("s_bin_tready or m_res_tvalid is unknown after reset");
    if (m_res_tvalid && $isunknown({m_res_tdata, m_res_tuser, m_res_tlast})) fail("an offered result beat has unknown bits");

    // A cycle is stalled when the cycle before it offered a beat that was not taken
    unstalled_now = !(result_previous_valid && !result_previous_ready);
    if (unstalled_now) unstalled_cycles++;
    else stalled_cycles++;
    result_previous_valid = m_res_tvalid;
    result_previous_ready = m_res_tready;

    result_sample(unstalled_now);
    bin_sample();
    next_ready = dma_ready();

    // Watchdogs
    if (core_cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d core cycles", core_cycle));
    if (expected_groups.size() > 0 && core_cycle - last_result_cycle > 40000 && core_cycle - last_bin_cycle > 40000) begin
      fail($sformatf("watchdog: no result beat for 40000 cycles with %0d groups loaded; group %0d has %0d vector, %0d estimate, %0d status beats taken",
                     expected_groups.size(), expected_groups[0].stimulus.id, expected_groups[0].vector_count,
                     expected_groups[0].estimate_count, expected_groups[0].status_count));
    end
    if (sending != null && core_cycle - last_bin_cycle > 40000 && core_cycle - last_result_cycle > 40000) begin
      fail($sformatf("watchdog: bin beat %0d of group %0d not taken for 40000 cycles", send_index, sending.stimulus.id));
    end
  endfunction

  // During reset the source keeps offering, so that a beat waits on the first cycle after release
  function automatic void bin_sample_in_reset();
    if (!next_bin_valid) begin
      if (sending == null && send_queue.size() > 0) begin
        sending = send_queue.pop_front();
        send_index = 0;
      end
      if (sending != null) begin
        next_bin_valid = 1;
        next_bin_data = sending.stimulus.data[send_index];
        next_bin_last = sending.stimulus.last[send_index];
      end
    end
    previous_bin_valid = s_bin_tvalid || next_bin_valid;
    last_bin_cycle = core_cycle;
    last_result_cycle = core_cycle;
  endfunction

  initial begin : core_loop
    forever begin
      @(core_sample_event);
      core_sample();
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      s_bin_tvalid = next_bin_valid;
      s_bin_tdata = next_bin_data;
      s_bin_tlast = next_bin_last;
      m_res_tready = next_ready;
    end
  end

  // Ring register model of the interface
  function automatic logic [31:0] register_value(int address);
    if (address == 0) return 32'h0003_0000 | 32'(LANES);
    if (address == 1) return control_register;
    if (address == 2) return threshold_register;
    if (address == 3) return stop_register;
    if (address >= 4 && address <= 7) return stream_registers[address - 4];
    if (address == 8) return committed_status;
    if (address >= 16 && address <= 23) return committed_changes[address - 16];
    return '0;
  endfunction

  function automatic void register_write(int address, logic [31:0] value);
    if (address == 1) control_register = {28'b0, value[3:0]};
    if (address == 2) threshold_register = {19'b0, value[12:0]};
    if (address == 3) stop_register = {31'b0, value[0]};
    if (address >= 4 && address <= 7) stream_registers[address - 4] = {20'b0, value[11:8], 5'b0, value[2:0]};
  endfunction

  // Status registers: the committed value or one still on its way. After a reset the groups count is left
  // unchecked, because the interface does not say which reset clears it.
  function automatic logic [31:0] entry_value(status_entry entry, int address);
    return (address == 8) ? entry.status : entry.changes[address - 16];
  endfunction

  function automatic logic [31:0] entry_mask(status_entry entry, int address);
    return (address == 8 && !entry.groups_valid) ? 32'h0FFF_FFFF : 32'hFFFF_FFFF;
  endfunction

  function automatic void commit_status(int index, int address, logic [31:0] value);
    last_committed = pending_status[index];
    last_commit_cycle = ring_cycle;
    committed_status = pending_status[index].status;
    committed_groups_valid = pending_status[index].groups_valid;
    for (int p = 0; p < 8; p++) committed_changes[p] = pending_status[index].changes[p];
    if (address == 8) committed_status = value;
    for (int j = 0; j <= index; j++) void'(pending_status.pop_front());
  endfunction

  function automatic string check_status_read(int address, logic [31:0] value);
    logic [31:0] current;
    logic [31:0] current_mask;
    int settled;
    string allowed;
    current = (address == 8) ? committed_status : committed_changes[address - 16];
    current_mask = (address == 8 && !committed_groups_valid) ? 32'h0FFF_FFFF : 32'hFFFF_FFFF;

    // Once a group's transfer has had time, its status or a newer one must show
    settled = -1;
    foreach (pending_status[i]) begin
      if (pending_status[i].required && ring_cycle >= pending_status[i].settle_cycle) settled = i;
    end

    // Prefer the committed value while nothing has settled, since two groups can differ only in the unchecked count
    allowed = "";
    if (settled < 0 && (value & current_mask) == (current & current_mask)) return "";
    for (int i = pending_status.size() - 1; i >= 0 && i >= settled; i--) begin
      logic [31:0] mask;
      mask = entry_mask(pending_status[i], address);
      allowed = {allowed, $sformatf(" %08h", entry_value(pending_status[i], address))};
      if ((value & mask) == (entry_value(pending_status[i], address) & mask)) begin
        commit_status(i, address, value);
        return "";
      end
    end
    if (settled < 0) allowed = {allowed, $sformatf(" %08h", current)};
    if (settled >= 0) return $sformatf("register 0x%02h reads %08h, expected after the status transfer:%s", address, value, allowed);
    return $sformatf("register 0x%02h reads %08h, expected one of%s", address, value, allowed);
  endfunction

  // Ring reset seen: registers back to their reset values
  function automatic void ring_reset_seen();
    control_register = 32'h0000_0008;
    threshold_register = '0;
    stop_register = '0;
    for (int s = 0; s < 4; s++) stream_registers[s] = 32'h0000_0001;
    committed_status = '0;
    committed_groups_valid = 1;
    for (int p = 0; p < 8; p++) committed_changes[p] = '0;
    foreach (pending_status[i]) pending_status[i].required = 0;
    // A transfer whose registers were written but whose handshake was still open completes again after the reset
    if (last_committed != null && ring_cycle - last_commit_cycle <= 32) begin
      last_committed.required = 0;
      pending_status.push_front(last_committed);
    end
    if (ring_resets_seen > 0) groups_known = 0;
    ring_expect_valid = 0;
    ring_resets_seen++;
  endfunction

  function automatic logic [47:0] make_frame(bit response, bit write, int hops, int address, logic [31:0] data);
    return {response, write, 4'(hops), 2'b00, 8'(address), data};
  endfunction

  function automatic string frame_text(logic [47:0] frame);
    return $sformatf("response %0d write %0d hops %0d address 0x%02h data %08h (bits 41:40 %0b)", frame[47], frame[46],
                     frame[45:42], frame[39:32], frame[31:0], frame[41:40]);
  endfunction

  // A random frame for background traffic
  function automatic ring_request_t random_frame();
    ring_request_t request;
    int choice;
    int address;
    choice = timing_random.range(0, 99);
    if (ring_probe_writes && (!ring_rst_n || ring_edges_after_release <= 1) && choice < 50) begin
      // Only at an edge where the node must drop it
      request.frame = make_frame(0, 1, 0, timing_random.chance(50) ? 1 : 4 + timing_random.range(0, 3),
                                 32'(timing_random.next()));
    end else if (choice < 40) begin
      int addresses[14] = '{0, 1, 4, 5, 6, 7, 8, 16, 17, 18, 19, 20, 21, 23};
      address = timing_random.chance(80) ? addresses[timing_random.range(0, 13)] : timing_random.range(0, 255);
      request.frame = make_frame(0, 0, 0, address, 32'(timing_random.next()));
    end else if (choice < 60) begin
      request.frame = make_frame(0, timing_random.chance(50), timing_random.range(1, 15), timing_random.range(0, 255),
                                 32'(timing_random.next()));
    end else if (choice < 80) begin
      request.frame = {1'b1, 47'(timing_random.next())};
    end else begin
      // Writes to addresses that hold no writable register
      int targets[6] = '{0, 3, 8, 9, 16, 23};
      address = timing_random.chance(50) ? targets[timing_random.range(0, 5)] : timing_random.range(24, 255);
      request.frame = make_frame(0, 1, 0, address, 32'(timing_random.next()));
    end

    // Background writes to STOP keep its bit 0, so that the rule changes only where a run sets it
    if (request.frame[47:46] == 2'b01 && request.frame[45:42] == 4'd0 && request.frame[39:32] == 8'h03) begin
      request.frame[0] = stop_register[0];
    end
    return request;
  endfunction

  // Ring domain, once a cycle
  function automatic void ring_sample();
    ring_cycle++;

    if (random_inputs) begin
      drive_ring_valid = timing_random.chance(50);
      drive_ring_frame = 48'(timing_random.next());
      return;
    end

    if (!ring_rst_n) begin
      if (ring_checks_on || ring_edges > 0) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 while ring_rst_n is low");
      end
      if (!ring_in_reset) ring_reset_seen();
      ring_checks_on = 1;
      ring_in_reset = 1;
      ring_edges_after_release = 0;
      if (ring_in_valid) ring_frames_dropped++;
      ring_expect_valid = 0;
    end else if (ring_checks_on) begin
      ring_in_reset = 0;
      ring_edges_after_release++;

      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) fail("ring output is unknown after reset");

      // The frame taken at the last edge must appear now
      if (ring_expect_valid) begin
        string problem;
        ring_frames_checked++;
        problem = "";
        if (!ring_out_valid) begin
          problem = "frame did not come out one cycle after it went in";
        end else if (ring_expect_served) begin
          int address;
          address = int'(ring_taken_frame[39:32]);
          if (ring_out_data[47:32] !== ring_expect_frame[47:32]) begin
            problem = "served frame has the wrong header";
          end else if (address == 8 || (address >= 16 && address <= 23)) begin
            problem = check_status_read(address, ring_out_data[31:0]);
            if (problem == "") status_reads_checked++;
          end else if (ring_out_data[31:0] !== ring_expect_frame[31:0]) begin
            problem = "served frame carries the wrong register value";
          end
        end else if (ring_out_data !== ring_expect_frame) begin
          problem = "passed frame changed";
        end
        if (problem != "") begin
          fail($sformatf("Ring: %s\n    in       %s\n    expected %s\n    out      %s (valid %0d)", problem,
                         frame_text(ring_taken_frame), frame_text(ring_expect_frame), frame_text(ring_out_data), ring_out_valid));
        end
      end else if (ring_out_valid) begin
        fail($sformatf("Ring: ring_out_valid with no frame taken at the edge before: %s", frame_text(ring_out_data)));
      end
      ring_expect_valid = 0;

      // The node serves from the third edge after its reset ends
      if (ring_in_valid) begin
        if (ring_edges_after_release >= 3) begin
          logic [47:0] frame;
          frame = ring_in_data;
          ring_taken_frame = frame;
          ring_expect_valid = 1;
          ring_expect_served = 0;
          if (frame[47]) begin
            ring_expect_frame = frame;
          end else if (frame[45:42] != 0) begin
            ring_expect_frame = frame;
            ring_expect_frame[45:42] = frame[45:42] - 1;
          end else begin
            int address;
            address = int'(frame[39:32]);
            if (frame[46]) register_write(address, frame[31:0]);
            ring_expect_served = 1;
            ring_frames_served++;
            ring_expect_frame = {1'b1, frame[46], 4'b0, frame[41:40], frame[39:32], register_value(address)};
          end
        end else begin
          ring_frames_dropped++;
        end
      end
    end

    // Status reads once the transfer has had time
    if (status_read_times.size() > 0 && ring_cycle >= status_read_times[0]) begin
      void'(status_read_times.pop_front());
      for (int address = 23; address >= 16; address--) begin
        ring_request_t request;
        request.frame = make_frame(0, 0, 0, address, '0);
        ring_queue.push_front(request);
      end
      begin
        ring_request_t request;
        request.frame = make_frame(0, 0, 0, 8, '0);
        ring_queue.push_front(request);
      end
    end

    // Next frame
    drive_ring_valid = 0;
    if (ring_queue.size() > 0) begin
      ring_request_t request;
      request = ring_queue.pop_front();
      drive_ring_valid = 1;
      drive_ring_frame = request.frame;
    end else if (ring_traffic_percent > 0 && timing_random.chance(ring_traffic_percent)) begin
      ring_request_t request;
      request = random_frame();
      drive_ring_valid = 1;
      drive_ring_frame = request.frame;
    end else begin
      drive_ring_frame = 48'(timing_random.next());
    end
  endfunction

  initial begin : ring_loop
    forever begin
      @(ring_sample_event);
      ring_sample();
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_in_valid = drive_ring_valid;
      ring_in_data = drive_ring_frame;
    end
  end

  // Program helpers
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_write(int address, logic [31:0] value);
    ring_request_t request;
    request.frame = make_frame(0, 1, 0, address, value);
    ring_queue.push_back(request);
  endtask

  task automatic ring_read(int address);
    ring_request_t request;
    request.frame = make_frame(0, 0, 0, address, 32'(timing_random.next()));
    ring_queue.push_back(request);
  endtask

  function automatic group_config_t current_config();
    return decode_config(control_register, threshold_register, stream_registers, stop_register);
  endfunction

  // Write the registers that differ and wait until the node has served them
  task automatic set_config(group_config_t c, int raw_control = -1);
    logic [31:0] control;
    bit done;
    control = (raw_control >= 0) ? 32'(raw_control) : control_image(c.pass_limit);
    done = 0;
    // Repeat writes that the node dropped while it left reset
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      if (control_register != control) ring_write(1, control);
      if (threshold_register != threshold_image(c.change_threshold)) ring_write(2, threshold_image(c.change_threshold));
      if (stop_register != stop_image(c.stop)) ring_write(3, stop_image(c.stop));
      for (int s = 0; s < 4; s++) begin
        logic [31:0] image;
        image = stream_image(c.axis_bits[s], c.slicer_shift[s]);
        if (stream_registers[s] != image) ring_write(4 + s, image);
      end
      ring_wait_idle();
      done = (control_register == control) && (threshold_register == threshold_image(c.change_threshold))
             && (stop_register == stop_image(c.stop));
      for (int s = 0; s < 4; s++) if (stream_registers[s] != stream_image(c.axis_bits[s], c.slicer_shift[s])) done = 0;
    end
    if (!done) fail("the ring node did not take the configuration writes");
  endtask

  // Wait until every loaded group has taken its configuration
  task automatic wait_config_safe();
    bit safe;
    safe = 0;
    while (!safe) begin
      safe = (send_queue.size() == 0 && sending == null);
      foreach (expected_groups[i]) if (!expected_groups[i].first_vector_seen) safe = 0;
      if (!safe) @(posedge core_clk);
    end
  endtask

  // Queue a group with the configuration that the ring holds now
  task automatic send_group(group_stimulus g, bit or_reset_config = 0);
    group_expectation e;
    group_config_t c;
    e = new();
    groups_sent++;
    g.id = groups_sent;
    e.stimulus = g;
    c = current_config();
    e.alternatives.push_back(run_model(model, g, c));
    if (or_reset_config) begin
      group_config_t reset_config;
      reset_config = decode_config(32'h8, '0, '{default: 32'h1});
      if (!same_config(reset_config, c)) e.alternatives.push_back(run_model(model, g, reset_config));
    end
    send_queue.push_back(e);
  endtask

  task automatic wait_drained();
    while (send_queue.size() > 0 || sending != null || expected_groups.size() > 0) @(posedge core_clk);
  endtask

  task automatic wait_registers_checked();
    while (status_read_times.size() > 0 || ring_queue.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  // Reset pulse at the minimum length, asserted and released between edges
  task automatic reset_pulse(bit core, bit ring, int extra_core_cycles = 0);
    longint core_start;
    longint ring_start;
    realtime target;
    int saved_traffic;
    target = $realtime + 0.1 + timing_random.uniform() * core_period_ns;
    #(target - $realtime);
    while (!time_is_safe($realtime)) #(0.037);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    saved_traffic = ring_traffic_percent;
    if (ring) ring_traffic_percent = 100;
    core_start = core_edges;
    ring_start = ring_edges;
    while (core_edges - core_start < 32 + extra_core_cycles || ring_edges - ring_start < 8) @(posedge core_clk or posedge ring_clk);
    #(0.1 + timing_random.uniform() * 0.5);
    while (!time_is_safe($realtime)) #(0.037);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_traffic_percent = saved_traffic;
  endtask

  // Shapes used by the runs
  // Streams are sent at equal power unless told otherwise, because the solver's scaling assumes it
  function automatic group_shape shape_for(int symbols, int axis_bits[4], real noise, real preamble_error, bit equal_power = 1);
    group_shape shape;
    int offset;
    shape = new();
    shape.symbols = symbols;
    shape.axis_bits = axis_bits;
    offset = stimulus_random.range(0, 2);
    for (int s = 0; s < 4; s++) begin
      if (!equal_power) offset = stimulus_random.range(0, 2);
      shape.slicer_shift[s] = largest_shift(axis_bits[s]) - offset;
    end
    shape.noise_steps = noise;
    shape.preamble_error = preamble_error;
    return shape;
  endfunction

  function automatic group_config_t config_for(group_shape shape, int pass_limit, int change_threshold = 0, int stop = 0);
    group_config_t c;
    c.pass_limit = pass_limit;
    c.change_threshold = change_threshold;
    c.stop = stop;
    c.axis_bits = shape.axis_bits;
    c.slicer_shift = shape.slicer_shift;
    return c;
  endfunction

  function automatic void random_bits(output int axis_bits[4]);
    for (int s = 0; s < 4; s++) axis_bits[s] = stimulus_random.range(1, 6);
  endfunction

  // Build a group, set the ring for it and queue it
  task automatic queue_group(group_shape shape, int pass_limit, string label, int expect_passes = -1);
    group_stimulus g;
    g = builder.build(shape, label);
    g.expect_passes = expect_passes;
    wait_config_safe();
    set_config(config_for(shape, pass_limit));
    send_group(g);
  endtask

  task automatic finish_run();
    wait_drained();
    wait_registers_checked();
    core_wait(20);
    if (ring_checks_on && ring_frames_checked == 0) fail("the ring checker saw no frame");
    if (groups_finished == 0) fail("no group finished");
    $display("%0d groups finished and %0d dropped by a reset, %0d result beats checked, %0d ring frames checked (%0d served, %0d dropped), %0d core and %0d ring resets",
             groups_finished, groups_dropped, beats_matched_total, ring_frames_checked, ring_frames_served, ring_frames_dropped,
             core_resets_seen, ring_resets_seen);
    $display("%0d stalled cycles, %0d bin beats taken while a result beat waited, %0d wakes from idle timed, %0d loads behind a final beat timed",
             stalled_cycles, bins_during_stall, wake_checks, final_wait_checks);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // Runs

  // The workload figure is taken at the ports. For each group it counts the unstalled cycles from the cycle in
  // which the group's first vector beat is first offered (m_res_tvalid with m_res_tuser 0) to the cycle in which
  // the last vector beat of its final pass is taken, both included. A cycle is stalled when the cycle before it had
  // m_res_tvalid at 1 and m_res_tready at 0. The sum over the groups, times LANES, is divided by their vector beats.
  task automatic test_workload();
    int bits[4] = '{4, 3, 2, 4};
    measure_workload = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ring_traffic_percent = 5;
    for (int i = 0; i < 4; i++) begin
      group_shape shape;
      shape = shape_for(64, bits, 0.13, 0.3);
      queue_group(shape, 8, $sformatf("workload %0d", i));
    end
    wait_drained();
    begin
      real figure;
      figure = (workload_vectors > 0) ? real'(workload_unstalled * LANES) / real'(workload_vectors) : 0.0;
      $display("FIGURE lane_cycles_per_vector %0.3f", figure);
      $display("FIGURE beats_lost %0d", beats_expected_total - beats_matched_total);
      if (figure > 16.16) fail($sformatf("lane_cycles_per_vector %0.3f is over 16.16", figure));
      if (workload_vectors == 0) fail("no vector measured");
    end
  endtask

  task automatic test_ready_high();
    int sizes[6] = '{64, 40, 61, 8, 23, 64};
    ready_mode = READY_HIGH;
    check_rate = 1;
    ring_traffic_percent = 10;
    foreach (sizes[i]) begin
      int bits[4];
      group_shape shape;
      random_bits(bits);
      shape = shape_for(sizes[i], bits, 0.2, 0.4);
      queue_group(shape, 4, $sformatf("N=%0d", sizes[i]));
    end
  endtask

  task automatic test_backpressure();
    int bits[4] = '{3, 4, 2, 1};
    ring_traffic_percent = 10;
    bin_gap_percent = 20;
    ready_mode = READY_BURSTY;
    for (int i = 0; i < 2; i++) begin
      group_shape shape;
      shape = shape_for(48, bits, 0.25, 0.5);
      queue_group(shape, 3, $sformatf("bursty ready %0d", i));
    end

    // Final beat held while the next group loads
    hold_final_cycles = 300;
    for (int i = 0; i < 2; i++) begin
      group_shape shape;
      shape = shape_for(40, bits, 0.25, 0.5);
      queue_group(shape, 2, $sformatf("final beat held %0d", i));
    end
    wait_drained();
    hold_final_cycles = 0;

    // A DMA that raises ready only after it sees valid
    ready_mode = READY_AFTER_VALID;
    bin_gap_percent = 0;
    for (int i = 0; i < 2; i++) begin
      group_shape shape;
      shape = shape_for(40, bits, 0.25, 0.5);
      queue_group(shape, 2, $sformatf("ready after valid %0d", i));
    end
  endtask

  task automatic test_qam();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    ring_traffic_percent = 5;

    // Noise-free identity channel, bins of 4096 d: pass 2 repeats pass 1
    begin
      group_shape shape;
      group_stimulus g;
      shape = new();
      shape.symbols = 16;
      shape.axis_bits = '{1, 1, 1, 1};
      shape.slicer_shift = '{12, 12, 12, 12};
      shape.channel = CHANNEL_IDENTITY;
      g = builder.build(shape, "identity 4-QAM scale 4096");
      g.expect_passes = 2;
      wait_config_safe();
      set_config(config_for(shape, 8));
      send_group(g);
    end

    // Known channel, 4096-QAM beside 4-QAM, non-unit shifts
    begin
      group_shape shape;
      group_stimulus g;
      shape = new();
      shape.symbols = 24;
      shape.axis_bits = '{6, 1, 4, 2};
      shape.slicer_shift = '{5, 11, 8, 3};
      shape.channel = CHANNEL_IDENTITY;
      g = builder.build(shape, "identity mixed orders");
      g.expect_passes = 2;
      wait_config_safe();
      set_config(config_for(shape, 8));
      send_group(g);
    end

    // Full-scale bins that saturate the equalizer
    begin
      group_shape shape;
      shape = new();
      shape.symbols = 8;
      shape.axis_bits = '{6, 3, 1, 5};
      shape.slicer_shift = '{9, 11, 13, 10};
      shape.channel = CHANNEL_OVERDRIVEN;
      queue_group(shape, 2, "saturating equalizer");
    end

    // Raw stream registers: bits outside the fields, 0 bits per axis acting as 1, 7 as 6 and a shift of 15 as 14
    begin
      group_shape shape;
      group_stimulus g;
      logic [31:0] raw[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_FA03, 32'hA5A5_0E05};
      shape = new();
      shape.symbols = 8;
      shape.channel = CHANNEL_OVERDRIVEN;
      g = builder.build(shape, "raw stream registers");
      wait_config_safe();
      set_config(config_for(shape, 2));
      for (int s = 0; s < 4; s++) begin
        ring_write(4 + s, raw[s]);
        ring_read(4 + s);
      end
      ring_wait_idle();
      send_group(g);
    end

    // Every order on random channels
    begin
      int orders[3][4] = '{'{1, 2, 3, 4}, '{5, 6, 1, 3}, '{6, 1, 6, 1}};
      for (int i = 0; i < 3; i++) begin
        group_shape shape;
        shape = shape_for(32, orders[i], 0.12, 0.3, i != 0);
        queue_group(shape, 4, $sformatf("orders %0d%0d%0d%0d", orders[i][0], orders[i][1], orders[i][2], orders[i][3]));
      end
    end
  endtask

  task automatic test_passes();
    int bits[4] = '{4, 4, 4, 4};
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    begin
      group_shape shape;
      shape = shape_for(32, bits, 0.25, 0.5);
      queue_group(shape, 1, "limit 1", 1);
    end
    begin
      group_shape shape;
      group_stimulus g;
      shape = shape_for(32, bits, 0.25, 0.5);
      g = builder.build(shape, "CONTROL 0");
      g.expect_passes = 1;
      wait_config_safe();
      set_config(config_for(shape, 1), 0);
      send_group(g);
    end
    begin
      int hard[4] = '{6, 6, 6, 6};
      group_shape shape;
      group_stimulus g;
      shape = shape_for(32, hard, 0.45, 0.8);
      g = builder.build(shape, "CONTROL 15");
      wait_config_safe();
      set_config(config_for(shape, 8), 15);
      send_group(g);
    end
    begin
      int hard[4] = '{6, 5, 6, 5};
      group_shape shape;
      shape = shape_for(32, hard, 0.45, 0.8);
      queue_group(shape, 8, "limit 8");
    end
  endtask

  task automatic test_short();
    int sizes[7] = '{61, 1, 2, 3, 5, 30, 61};
    ready_mode = READY_HIGH;
    check_rate = 1;
    ring_traffic_percent = 5;
    foreach (sizes[i]) begin
      int bits[4];
      group_shape shape;
      random_bits(bits);
      shape = shape_for(sizes[i], bits, 0.25, 0.5);
      queue_group(shape, (sizes[i] < 4) ? 3 : 4, $sformatf("N=%0d", sizes[i]), -1);
    end
  endtask

  // A malformed group, cut or extended from a well-formed one
  task automatic send_malformed(string label, int symbols, int last_beat, int extra_beats, int expect_symbols, bit discarded, bit malformed);
    int bits[4] = '{2, 3, 2, 3};
    group_shape shape;
    group_stimulus g;
    shape = shape_for(symbols, bits, 0.2, 0.3);
    g = malformed_stimulus(shape, label, last_beat, extra_beats, expect_symbols, discarded, malformed);
    wait_config_safe();
    set_config(config_for(shape, 3));
    send_group(g);
  endtask

  function automatic group_stimulus malformed_stimulus(group_shape shape, string label, int last_beat, int extra_beats,
                                                       int expect_symbols, bit discarded, bit malformed);
    group_stimulus g;
    g = builder.build(shape, label);
    if (extra_beats > 0) begin
      g.last[g.last.size() - 1] = 0;
      for (int i = 0; i < extra_beats; i++) begin
        g.data.push_back({stimulus_random.next(), stimulus_random.next()});
        g.last.push_back(i == extra_beats - 1);
      end
    end else begin
      while (g.data.size() > last_beat + 1) begin
        void'(g.data.pop_back());
        void'(g.last.pop_back());
      end
      g.last[last_beat] = 1;
    end
    g.expect_malformed = malformed;
    g.expect_discarded = discarded;
    g.expect_symbols = discarded ? 0 : expect_symbols;
    return g;
  endfunction

  task automatic test_malformed();
    int bits[4] = '{2, 2, 3, 1};
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ring_traffic_percent = 5;
    send_malformed("tlast mid-symbol", 10, 64 + 16 * 7 + 5 - 1, 0, 7, 0, 1);
    queue_group(shape_for(16, bits, 0.2, 0.4), 3, "good after cut");
    send_malformed("tlast among equalizer beats", 4, 30, 0, 0, 1, 1);
    queue_group(shape_for(16, bits, 0.2, 0.4), 3, "good after equalizer tlast");
    send_malformed("tlast on the last equalizer beat", 4, 63, 0, 0, 1, 1);
    send_malformed("tlast in the first symbol", 4, 64 + 7, 0, 0, 1, 1);
    queue_group(shape_for(16, bits, 0.2, 0.4), 3, "good after first-symbol tlast");
    send_malformed("tlast ends the first symbol", 4, 64 + 15, 0, 1, 0, 0);
    send_malformed("no tlast by symbol 64", 64, 0, 37, 64, 0, 1);
    queue_group(shape_for(16, bits, 0.2, 0.4), 3, "good after long group");
  endtask

  // Groups that end before their configuration copy is complete, with the assertions on
  task automatic test_early_discard();
    int bits[4] = '{2, 2, 3, 1};
    group_shape shape;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int beat = 0; beat <= 8; beat++) begin
      send_malformed($sformatf("tlast on beat %0d", beat), 4, beat, 0, 0, 1, 1);
    end
    queue_group(shape_for(8, bits, 0.2, 0.4), 2, "good after early discards");
    wait_drained();
    wait_registers_checked();

    // Take a discarded group while the ring is in reset, so that its copy completes after the release
    shape = shape_for(4, bits, 0.2, 0.3);
    fork
      reset_pulse(0, 1, 400);
      begin
        wait (!ring_rst_n);
        send_group(malformed_stimulus(shape, "tlast on beat 2, ring in reset", 2, 0, 0, 1, 1));
        wait_drained();
        if (ring_rst_n !== 1'b0) fail("the discarded group ended after the ring reset, not during it");
      end
    join
    queue_group(shape_for(8, bits, 0.2, 0.4), 2, "good after the ring reset");
  endtask

  // The next group is taken whole while the final status beat of the one before waits at a stalled port
  task automatic test_final_hold();
    int bits[4] = '{3, 2, 2, 4};
    group_shape shape;
    longint taken_before;
    ready_mode = READY_HIGH;
    ring_traffic_percent = 5;
    taken_before = bins_during_stall;
    hold_final_cycles = 200;
    shape = shape_for(1, bits, 0.2, 0.3);
    queue_group(shape, 1, "N=1 ahead of a held final beat");
    queue_group(shape, 1, "N=1 taken behind a held final beat");
    wait_drained();
    queue_group(shape, 1, "N=1 ahead of a held final beat");
    send_group(malformed_stimulus(shape, "tlast on beat 3 behind a held final beat", 3, 0, 0, 1, 1));
    wait_drained();
    hold_final_cycles = 1500;
    queue_group(shape, 1, "N=1 ahead of a held final beat");
    send_group(malformed_stimulus(shape_for(64, bits, 0.2, 0.3), "no tlast by beat 1087, tail drained behind a held final beat",
                                  0, 37, 64, 0, 1));
    wait_drained();
    hold_final_cycles = 0;
    queue_group(shape, 2, "N=1 after the held final beats");
    wait_drained();
    if (bins_during_stall - taken_before < 80 + 4 + 1125) begin
      fail($sformatf("only %0d bin beats of the groups behind a held final beat were taken while it waited", bins_during_stall - taken_before));
    end
  endtask

  task automatic test_ring();
    int bits[4] = '{3, 2, 4, 1};
    group_shape shape;
    group_stimulus g;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ring_traffic_percent = 60;

    // Back-to-back frames of every kind while a group runs
    shape = shape_for(24, bits, 0.2, 0.4);
    queue_group(shape, 2, "ring traffic");

    // A write during a group takes effect at the next group
    begin
      int next_bits[4] = '{1, 4, 2, 3};
      group_shape next_shape;
      wait_config_safe();
      next_shape = shape_for(24, next_bits, 0.2, 0.4);
      ring_write(1, control_image(3));
      ring_read(1);
      for (int s = 0; s < 4; s++) begin
        ring_write(4 + s, stream_image(next_shape.axis_bits[s], next_shape.slicer_shift[s]));
        ring_read(4 + s);
      end
      set_config(config_for(next_shape, 3));
      for (int a = 0; a < 24; a++) ring_read(a);
      ring_wait_idle();
      g = builder.build(next_shape, "configuration written during the last group");
      send_group(g);
    end

    // Full-rate frames
    ring_traffic_percent = 100;
    shape = shape_for(16, bits, 0.2, 0.4);
    queue_group(shape, 2, "ring at full rate");
    wait_drained();
    ring_traffic_percent = 30;
    for (int address = 0; address < 256; address += 7) ring_write(address == 1 || (address >= 4 && address <= 7) ? 3 : address, 32'hFFFF_FFFF);
    for (int address = 0; address < 256; address += 5) ring_read(address);
    ring_wait_idle();
  endtask

  function automatic string reset_name(int kind);
    string name;
    name = "core and ring";
    if (kind == 0) name = "core";
    if (kind == 1) name = "ring";
    return name;
  endfunction

  // Cycles from the first beat of a one-symbol group to its first vector beat
  function automatic group_shape one_symbol_shape();
    int bits[4] = '{2, 1, 3, 2};
    return shape_for(1, bits, 0.1, 0.2);
  endfunction

  task automatic time_to_first_vector(output int cycles);
    group_stimulus g;
    group_expectation e;
    group_shape shape;
    shape = one_symbol_shape();
    g = builder.build(shape, "load timing");
    wait_config_safe();
    set_config(config_for(shape, 1));
    send_group(g);
    e = send_queue[send_queue.size() - 1];
    wait_drained();
    cycles = int'(e.first_vector_cycle - e.first_beat_cycle);
  endtask

  // One reset a given number of cycles after the first beat of a one-symbol group, with the next group waiting.
  // chosen tells which configuration the group ran with: 0 as written, 1 the reset values, -1 dropped.
  task automatic reset_in_load(int kind, int offset, output int chosen);
    group_shape shape;
    group_stimulus g;
    group_stimulus next;
    group_expectation e;
    int started_before;
    shape = one_symbol_shape();
    g = builder.build(shape, $sformatf("%s reset %0d cycles into the load", reset_name(kind), offset));
    next = builder.build(one_symbol_shape(), "behind a reset in the load");
    wait_config_safe();
    set_config(config_for(shape, 1));
    started_before = groups_started;
    send_group(g, kind != 0);
    e = send_queue[send_queue.size() - 1];
    send_group(next, kind != 0);
    while (groups_started == started_before) @(posedge core_clk);
    core_wait(offset);
    reset_pulse(kind != 1, kind != 0);
    wait_drained();
    chosen = e.finished ? e.chosen_alternative : -1;
  endtask

  // Resets: random start, each reset alone and together, and sweeps over the transfers
  task automatic test_resets();
    int bits[4] = '{2, 1, 3, 2};
    watchdog_cycles = 1500000;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 40;
    ring_probe_writes = 1;

    // Start from random inputs with no reset. The engine's own assertions hold only once a reset has acted, and a
    // four-state simulator sees them fail on the unknown start state, so they are off until the first reset.
    $assertoff;
    random_inputs = 1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_wait(timing_random.range(50, 400));
    random_inputs = 0;
    next_bin_valid = 0;
    drive_ring_valid = 0;
    ready_held_low = 1;
    reset_pulse(1, 1);
    $asserton;
    core_wait(8);
    ready_held_low = 0;

    // Each reset alone in mid-traffic, then both, with the next group waiting at the port
    for (int kind = 0; kind < 3; kind++) begin
      group_stimulus next;
      queue_group(shape_for(24, bits, 0.1, 0.3), 2, $sformatf("%s reset in mid-traffic", reset_name(kind)));
      while (expected_groups.size() == 0 || expected_groups[0].vector_count < 200) @(posedge core_clk);
      next = builder.build(shape_for(16, bits, 0.1, 0.3), $sformatf("offered through a %s reset", reset_name(kind)));
      send_group(next, kind != 0);

      // Reset in mid-stall, with a beat waiting on a DMA that keeps ready low until after the reset
      ready_held_low = 1;
      while (!m_res_tvalid) @(posedge core_clk);
      core_wait(3);
      reset_pulse(kind != 1, kind != 0);
      ready_held_low = 0;
      wait_drained();
    end

    // Find the configuration copy from the ports: a ring reset before it leaves the group with the reset values
    ready_mode = READY_HIGH;
    begin
      int load_cycles;
      int boundary;
      int chosen;
      time_to_first_vector(load_cycles);
      boundary = load_cycles;
      for (int offset = load_cycles; boundary == load_cycles; offset = (offset > 12) ? offset - 12 : 0) begin
        reset_in_load(1, offset, chosen);
        if (chosen == 1) boundary = offset;
        if (offset == 0) break;
      end

      // Step up from the coarse hit to the last cycle that still gives the reset configuration
      while (boundary < load_cycles) begin
        reset_in_load(1, boundary + 1, chosen);
        if (chosen != 1) break;
        boundary++;
      end
      $display("a ring reset up to %0d cycles after the first beat of a %0d-cycle load gives the reset configuration",
               boundary, load_cycles);
      copy_boundary = boundary;

      // Sweep each reset over every cycle around the copy
      for (int offset = boundary - 14; offset <= boundary + 24; offset++) begin
        if (offset >= 0) begin
          for (int kind = 0; kind < 3; kind++) reset_in_load(kind, offset, chosen);
        end
      end
    end

    // Sweep each reset over every cycle of the status transfer, from the final status beat
    for (int offset = 0; offset < 30; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int finished_before;
        finished_before = groups_finished;
        queue_group(shape_for(1, bits, 0.1, 0.2), 1, $sformatf("%s reset %0d cycles after the final beat", reset_name(kind), offset));
        while (groups_finished == finished_before) @(posedge core_clk);
        core_wait(offset);
        reset_pulse(kind != 1, kind != 0);
        wait_drained();
      end
    end
    ready_mode = READY_RANDOM;
    queue_group(shape_for(16, bits, 0.1, 0.3), 2, "last after resets");
  endtask

  task automatic test_idle_wake();
    int bits[4] = '{2, 2, 2, 2};
    ready_mode = READY_HIGH;
    check_sleep = 1;
    for (int delay = 0; delay < 14; delay++) begin
      group_shape shape;
      shape = shape_for(4, bits, 0.1, 0.2);
      wait_drained();
      source_start_cycle = core_cycle + delay;
      queue_group(shape, 1, $sformatf("start %0d cycles after the last beat", delay));
    end

    // Final beat held low past the point where the engine would sleep
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int hold = 0; hold < 4; hold++) begin
      group_shape shape;
      hold_final_cycles = 20 + 60 * hold;
      shape = shape_for(4, bits, 0.1, 0.2);
      wait_drained();
      source_start_cycle = core_cycle + 40 * hold;
      queue_group(shape, 1, $sformatf("final beat held %0d cycles", hold_final_cycles));
    end
    wait_drained();
    hold_final_cycles = 0;
  endtask

  task automatic test_singular();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 5; i++) begin
      int symbols[5] = '{1, 2, 3, 3, 16};
      int bits[4];
      group_shape shape;
      group_stimulus g;
      random_bits(bits);
      if (i >= 3) bits = '{3, 3, 3, 3};
      shape = shape_for(symbols[i], bits, 0.0, 0.0);
      if (i >= 3) begin
        shape.channel = CHANNEL_SAME_SYMBOL;
        shape.slicer_shift = '{7, 7, 7, 7};
      end
      g = builder.build(shape, i >= 3 ? $sformatf("same symbol on every stream, N=%0d", symbols[i]) : $sformatf("N=%0d", symbols[i]));
      g.expect_all_singular = 1;
      g.expect_passes = 2;
      wait_config_safe();
      set_config(config_for(shape, 8));
      send_group(g);
    end
  endtask

  task automatic test_random();
    ring_traffic_percent = 20;
    for (int i = 0; i < 5; i++) begin
      int bits[4];
      group_shape shape;
      ready_mode = ready_mode_t'(timing_random.range(0, 3));
      ready_percent = timing_random.range(40, 95);
      bin_gap_percent = timing_random.range(0, 40);
      random_bits(bits);
      shape = shape_for(timing_random.range(4, 64), bits, 0.2 * stimulus_random.uniform(), 0.4, stimulus_random.chance(50));
      queue_group(shape, stimulus_random.range(1, 4), $sformatf("random %0d", i));
      wait_drained();
    end
  endtask

  // Change threshold phases

  // Drain the run so far and read its registers, then put the run settings back to their defaults. The stimulus
  // source starts again from the seed, so that the phase builds the groups that it built as a run of its own.
  task automatic next_phase(string name);
    wait_drained();
    wait_registers_checked();
    ready_mode = READY_HIGH;
    ready_percent = 70;
    bin_gap_percent = 0;
    hold_final_cycles = 0;
    check_rate = 0;
    ring_traffic_percent = 0;
    ring_probe_writes = 0;
    stimulus_random.reseed(longint'(seed));
    $display("[%0d] phase %s", core_cycle, name);
  endtask

  // Queue a built group under a configuration written through the ring
  task automatic send_with_config(group_stimulus g, group_config_t c, int expect_passes);
    g.expect_passes = expect_passes;
    wait_config_safe();
    set_config(c);
    send_group(g);
  endtask

  // Changes that a pass makes before its last four rounds, which the issue test of its last round has counted
  function automatic int early_changes(expected_set e, int pass);
    int count;
    int first;
    count = 0;
    first = (pass - 1) * 16 * e.symbols;
    for (int i = first; i < first + 16 * e.symbols - 4 * LANES && i < e.vector_beats.size(); i++) begin
      count += $countones(e.vector_beats[i].data[179:176]);
    end
    return count;
  endfunction

  function automatic string counts_text(expected_set e);
    string text;
    text = "";
    for (int p = 1; p <= e.passes; p++) text = {text, $sformatf(" %0d", e.changes[p - 1])};
    return text;
  endfunction

  // Wait for the group's end and for the reads of STATUS and CHANGES that follow it
  task automatic wait_group_read_back(string label);
    longint reads_before;
    reads_before = status_reads_checked;
    wait_drained();
    wait_registers_checked();
    if (status_reads_checked - reads_before < 9) begin
      fail($sformatf("%s: %0d reads of STATUS and CHANGES checked after the group, not 9", label, status_reads_checked - reads_before));
    end
    $display("[%0d] %s: STATUS and CHANGES read back and match the model", core_cycle, label);
  endtask

  // Thresholds that end groups after each pass from 2 to the pass limit, each found from the model's counts at T = 0
  task automatic test_threshold_passes();
    int bits[4] = '{4, 4, 4, 4};
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ring_traffic_percent = 5;
    for (int target = 2; target <= 8; target++) begin
      group_shape shape;
      group_stimulus g;
      expected_set trial;
      int threshold;
      threshold = -1;
      for (int attempt = 0; attempt < 300 && threshold < 0; attempt++) begin
        int lowest;
        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
        g = builder.build(shape, $sformatf("threshold ends pass %0d", target));
        trial = run_model(model, g, config_for(shape, 8));
        lowest = 8192;
        for (int p = 2; p < target; p++) if (trial.changes[p - 1] < lowest) lowest = trial.changes[p - 1];
        if (trial.passes < target || lowest <= 1) continue;
        if (target == 8) begin
          threshold = stimulus_random.range(0, lowest - 1);
        end else if (trial.changes[target - 1] > 0 && trial.changes[target - 1] < lowest) begin
          threshold = stimulus_random.range(trial.changes[target - 1], lowest - 1 < 2 * trial.changes[target - 1] ? lowest - 1 : 2 * trial.changes[target - 1]);
        end
      end
      if (threshold < 0) fail($sformatf("no group found that a threshold ends after pass %0d", target));
      $display("[%0d] pass %0d: changes at T = 0%s, threshold %0d", core_cycle, target, counts_text(trial), threshold);
      g.label = $sformatf("threshold %0d ends pass %0d", threshold, target);
      send_with_config(g, config_for(shape, 8, threshold), target);
      wait_group_read_back(g.label);
    end
  endtask

  // Thresholds of 4,096 and more end every group after pass 2, and never after pass 1
  task automatic test_threshold_high();
    int bits[4] = '{3, 4, 2, 4};
    int thresholds[2] = '{4096, 8191};
    int sizes[2] = '{64, 16};
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ring_traffic_percent = 5;
    foreach (thresholds[i]) begin
      foreach (sizes[j]) begin
        group_shape shape;
        group_stimulus g;
        expected_set trial;
        int attempt;
        attempt = 0;
        do begin
          shape = shape_for(sizes[j], bits, 0.25, 0.5);
          g = builder.build(shape, $sformatf("threshold %0d, N=%0d", thresholds[i], sizes[j]));
          trial = run_model(model, g, config_for(shape, 8));
          attempt++;
        end while (trial.passes < 3 && attempt < 50);
        if (trial.passes < 3) fail("no group found that runs past pass 2 at T = 0");
        $display("[%0d] %s: changes at T = 0%s", core_cycle, g.label, counts_text(trial));

        // Write all ones for the largest threshold, so that bits 31:13 are seen to read 0
        if (thresholds[i] == 8191) begin
          wait_config_safe();
          ring_write(2, 32'hFFFF_FFFF);
          ring_read(2);
          ring_wait_idle();
        end
        send_with_config(g, config_for(shape, 8, thresholds[i]), 2);
        wait_group_read_back(g.label);
      end
    end

    // The pass limit still ends a group after pass 1
    begin
      group_shape shape;
      group_stimulus g;
      shape = shape_for(16, bits, 0.25, 0.5);
      g = builder.build(shape, "threshold 8191, limit 1");
      send_with_config(g, config_for(shape, 1, 8191), 1);
      wait_group_read_back(g.label);
    end
  endtask

  // Build a group of the shape that runs at least the given passes at T = 0
  task automatic long_group(group_shape shape, string label, int passes, output group_stimulus g, output expected_set trial);
    int attempt;
    attempt = 0;
    do begin
      g = builder.build(shape, label);
      trial = run_model(model, g, config_for(shape, 8));
      attempt++;
    end while (trial.passes < passes && attempt < 50);
    if (trial.passes < passes) fail($sformatf("no group found that runs %0d passes at T = 0", passes));
    $display("[%0d] %s: changes at T = 0%s", core_cycle, label, counts_text(trial));
  endtask

  // A threshold written during a group takes effect at the next group only
  task automatic test_threshold_written();
    int bits[4] = '{4, 4, 4, 4};
    group_shape shape;
    group_stimulus first;
    group_stimulus second;
    group_stimulus third;
    group_expectation running_group;
    expected_set trial;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 10;
    shape = shape_for(64, bits, 0.25, 0.5);

    // First group at T = 0
    long_group(shape, "T = 0, 8191 written during it", 3, first, trial);
    send_with_config(first, config_for(shape, 8), trial.passes);
    running_group = send_queue[send_queue.size() - 1];
    wait_config_safe();
    ring_write(2, 32'h5A5A_FFFF);
    ring_read(2);
    ring_wait_idle();
    if (running_group.finished) fail("the first group ended before the threshold write");
    $display("[%0d] THRESHOLD written to 8191 during group %0d", core_cycle, first.id);

    // Second group at 8191, with 0 written back during it
    long_group(shape, "T = 8191, 0 written during it", 3, second, trial);
    second.expect_passes = 2;
    send_group(second);
    running_group = send_queue[send_queue.size() - 1];
    wait_config_safe();
    ring_write(2, 32'hFFFF_E000);
    ring_read(2);
    ring_wait_idle();
    if (running_group.finished) fail("the second group ended before the threshold write");
    $display("[%0d] THRESHOLD written to 0 during group %0d", core_cycle, second.id);

    // Third group back at T = 0
    long_group(shape, "T = 0 again", 3, third, trial);
    send_with_config(third, config_for(shape, 8), trial.passes);
    wait_group_read_back("threshold written during groups");
  endtask

  // The ring reset alone in mid-group: the group keeps its copy of T, and the next group sees T = 0
  task automatic test_threshold_reset();
    int bits[4] = '{4, 4, 4, 4};
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ring_traffic_percent = 20;
    shape = shape_for(64, bits, 0.25, 0.5);
    long_group(shape, "T = 4096, ring reset in mid-group", 3, g, trial);
    send_with_config(g, config_for(shape, 8, 4096), 2);
    while (expected_groups.size() == 0 || expected_groups[0].vector_count < 300) @(posedge core_clk);
    $display("[%0d] ring reset after %0d vector beats of group %0d", core_cycle, expected_groups[0].vector_count, g.id);
    reset_pulse(0, 1);
    ring_read(2);
    ring_wait_idle();
    wait_group_read_back(g.label);

    // The next group runs at the reset value
    long_group(shape, "after the ring reset", 3, g, trial);
    send_with_config(g, config_for(shape, 8), trial.passes);
    wait_group_read_back(g.label);
  endtask

  // All ones written to CONTROL leave T at 0, so groups still run to a pass without change
  task automatic test_control_ones();
    int bits[4] = '{4, 4, 4, 4};
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    ring_traffic_percent = 5;
    for (int i = 0; i < 3; i++) begin
      group_shape shape;
      group_stimulus g;
      expected_set trial;
      int attempt;
      // A group that ends before the limit at T = 0 has ended by a pass without change
      attempt = 0;
      do begin
        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
        g = builder.build(shape, $sformatf("CONTROL all ones %0d", i));
        trial = run_model(model, g, config_for(shape, 8));
        attempt++;
      end while ((trial.passes < 3 || trial.passes == 8) && attempt < 100);
      if (trial.passes < 3 || trial.passes == 8) fail("no group found that ends by no change between passes 3 and 7");
      $display("[%0d] %s: changes%s", core_cycle, g.label, counts_text(trial));
      g.expect_passes = trial.passes;
      wait_config_safe();
      set_config(config_for(shape, 8));
      ring_write(1, 32'hFFFF_FFFF);
      ring_read(1);
      ring_read(2);
      ring_wait_idle();
      send_group(g);
      wait_group_read_back(g.label);
    end
  endtask

  // A group whose next pass release 1.1 would issue, with changes counted before the last round but no more than T
  task automatic test_threshold_issue();
    int bits[4] = '{4, 4, 4, 4};
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 5;
    for (int target = 2; target <= 4; target++) begin
      group_shape shape;
      group_stimulus g;
      expected_set trial;
      int threshold;
      threshold = -1;
      for (int attempt = 0; attempt < 300 && threshold < 0; attempt++) begin
        int lowest;
        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
        g = builder.build(shape, "");
        trial = run_model(model, g, config_for(shape, 8));
        lowest = 8192;
        for (int p = 2; p < target; p++) if (trial.changes[p - 1] < lowest) lowest = trial.changes[p - 1];
        if (trial.passes > target && early_changes(trial, target) > 0 && trial.changes[target - 1] < lowest) begin
          threshold = trial.changes[target - 1];
        end
      end
      if (threshold < 0) fail($sformatf("no group found with changes in pass %0d before its last rounds", target));
      g.label = $sformatf("threshold %0d, pass %0d changes %0d before its last rounds", threshold, target, early_changes(trial, target));
      $display("[%0d] %s: changes at T = 0%s", core_cycle, g.label, counts_text(trial));
      send_with_config(g, config_for(shape, 8, threshold), target);
      wait_group_read_back(g.label);
    end
  endtask

  // No-progress stop phases

  // First pass from 2 on whose count is at least that of the pass before, or 0
  function automatic int first_rise(expected_set e);
    for (int p = 2; p <= e.passes; p++) if (e.changes[p - 1] >= e.changes[p - 2]) return p;
    return 0;
  endfunction

  // Lowest count of the passes from 2 to the given one
  function automatic int lowest_count(expected_set e, int last);
    int lowest;
    lowest = 8192;
    for (int p = 2; p <= last; p++) if (e.changes[p - 1] < lowest) lowest = e.changes[p - 1];
    return lowest;
  endfunction

  // A 16-symbol group whose count first rises at a pass from 3 to 5 at STOP 0 and which goes on after it, with no
  // count from pass 2 to the rise below minimum. With equal set, the rise repeats the count before it.
  task automatic find_rise(bit equal, int minimum, string label, output group_shape shape, output group_stimulus g,
                           output expected_set trial, output int rise);
    int bits[4] = '{4, 4, 4, 4};
    rise = 0;
    for (int attempt = 0; attempt < 300 && rise == 0; attempt++) begin
      shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
      g = builder.build(shape, label);
      trial = run_model(model, g, config_for(shape, 8));
      rise = first_rise(trial);
      if (rise < 3 || rise > 5 || trial.passes <= rise || lowest_count(trial, rise) < minimum) rise = 0;
      if (equal && rise > 0 && trial.changes[rise - 1] != trial.changes[rise - 2]) rise = 0;
    end
    if (rise == 0) fail($sformatf("no group found whose count %s at a pass from 3 to 5", equal ? "repeats" : "rises"));
    $display("[%0d] %s: changes at STOP 0%s, first rise at pass %0d", core_cycle, label, counts_text(trial), rise);
  endtask

  // A group whose count falls at every pass up to its end at STOP 0, over at least the given passes
  task automatic find_falling(int symbols, int passes, string label, output group_shape shape, output group_stimulus g,
                              output expected_set trial);
    int bits[4] = '{6, 5, 6, 5};
    bit found;
    found = 0;
    for (int attempt = 0; attempt < 300 && !found; attempt++) begin
      shape = shape_for(symbols, bits, 0.45, 0.8);
      g = builder.build(shape, label);
      trial = run_model(model, g, config_for(shape, 8));
      found = (first_rise(trial) == 0) && (trial.passes >= passes);
    end
    if (!found) fail($sformatf("no group of %0d symbols found whose count falls over %0d passes", symbols, passes));
    $display("[%0d] %s: changes at STOP 0%s", core_cycle, label, counts_text(trial));
  endtask

  // Slicer settings of the group below: 4-QAM, shift 10
  function automatic group_shape every_change_shape();
    group_shape shape;
    shape = new();
    shape.symbols = 4;
    shape.axis_bits = '{1, 1, 1, 1};
    shape.slicer_shift = '{10, 10, 10, 10};
    return shape;
  endfunction

  // A group of 4 symbols whose pass 2 changes every decision, the same on every subcarrier. Pass 1 counts every
  // decision as changed, so only such a pass 2 can repeat its count. The preamble equalizer and bins are small
  // integers found by a search of the model, for which the solved equalizer saturates.
  function automatic group_stimulus every_change_group(string label);
    int w_re[4][4] = '{'{992, 3631, -2641, 2873}, '{49, 4098, -2783, 3595}, '{-2414, -549, -1282, 3467}, '{-3936, -2824, 63, -4024}};
    int w_im[4][4] = '{'{1590, -906, -379, 1899}, '{-3718, -2106, 3438, 1470}, '{3646, -805, -2978, 3653}, '{-3443, 3259, 410, 1046}};
    int y_re[4][4] = '{'{15, 22, 22, -25}, '{-33, -29, 11, 3}, '{33, -25, 3, 27}, '{-13, -7, 23, -4}};
    int y_im[4][4] = '{'{-34, -11, 29, 11}, '{-6, -24, -4, 17}, '{-8, 25, 12, 23}, '{13, 12, 2, 6}};
    group_stimulus g;
    logic [127:0] beat;
    g = new();
    g.label = label;
    g.symbols = 4;
    g.expect_symbols = 4;
    for (int i = 0; i < 64; i++) begin
      beat = '0;
      for (int a = 0; a < 4; a++) begin
        beat[32 * a +: 14] = 14'(w_re[i % 4][a]);
        beat[32 * a + 16 +: 14] = 14'(w_im[i % 4][a]);
      end
      g.data.push_back(beat);
      g.last.push_back(1'b0);
    end
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 16; k++) begin
        beat = '0;
        for (int a = 0; a < 4; a++) begin
          beat[32 * a +: 16] = 16'(y_re[a][n]);
          beat[32 * a + 16 +: 16] = 16'(y_im[a][n]);
        end
        g.data.push_back(beat);
        g.last.push_back(n == 3 && k == 15);
      end
    end
    return g;
  endfunction

  // The group above, with its counts at STOP 0 checked
  task automatic find_every_change(string label, output group_shape shape, output group_stimulus g, output expected_set trial);
    shape = every_change_shape();
    g = every_change_group(label);
    trial = run_model(model, g, config_for(shape, 8));
    if (trial.passes < 3 || trial.changes[1] != trial.changes[0]) fail("the group built to change every decision in pass 2 does not");
    $display("[%0d] %s: changes at STOP 0%s", core_cycle, label, counts_text(trial));
  endtask

  // STOP 0 keeps release 1.3's passes, and STOP 1 ends a group at the first pass from 2 on that changes as many
  // decisions as the pass before, or more
  task automatic test_stop_passes();
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    int rise;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 5;

    // Count that rises at a later pass
    find_rise(0, 0, "count rises", shape, g, trial, rise);
    g.label = $sformatf("STOP 0, count rises at pass %0d", rise);
    send_with_config(g, config_for(shape, 8), trial.passes);
    wait_group_read_back(g.label);
    g = g.copy($sformatf("STOP 1, count rises at pass %0d", rise));
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
    wait_group_read_back(g.label);

    // Count that repeats the one before
    find_rise(1, 0, "count repeats", shape, g, trial, rise);
    g.label = $sformatf("STOP 1, count repeats at pass %0d", rise);
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
    wait_group_read_back(g.label);

    // Pass 2 that changes every decision
    find_every_change("STOP 0, pass 2 changes every decision", shape, g, trial);
    send_with_config(g, config_for(shape, 8), trial.passes);
    wait_group_read_back(g.label);
    g = g.copy("STOP 1, pass 2 changes every decision");
    send_with_config(g, config_for(shape, 8, 0, 1), 2);
    wait_group_read_back(g.label);

    // Counts that fall to the end
    find_falling(16, 4, "STOP 1, counts fall", shape, g, trial);
    send_with_config(g, config_for(shape, 8, 0, 1), trial.passes);
    wait_group_read_back(g.label);
  endtask

  // STOP 1 beside a threshold above 0 and at pass limits 1, 2 and 8
  task automatic test_stop_limits();
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    int rise;
    int threshold;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 5;

    // The threshold ends the group before the rise, then the rise before the threshold
    find_rise(0, 2, "threshold and STOP", shape, g, trial, rise);
    threshold = trial.changes[rise - 2];
    g.label = $sformatf("STOP 1, threshold %0d ends pass %0d before the rise", threshold, rise - 1);
    send_with_config(g, config_for(shape, 8, threshold, 1), rise - 1);
    wait_group_read_back(g.label);
    threshold = stimulus_random.range(1, trial.changes[rise - 2] - 1);
    g = g.copy($sformatf("STOP 1, threshold %0d, the rise ends pass %0d", threshold, rise));
    send_with_config(g, config_for(shape, 8, threshold, 1), rise);
    wait_group_read_back(g.label);

    // Pass limits
    g = g.copy("STOP 1, limit 1");
    send_with_config(g, config_for(shape, 1, 0, 1), 1);
    wait_group_read_back(g.label);
    find_falling(16, 8, "STOP 1, limit 8", shape, g, trial);
    send_with_config(g, config_for(shape, 8, 0, 1), 8);
    wait_group_read_back(g.label);
    g = g.copy("STOP 1, limit 2");
    send_with_config(g, config_for(shape, 2, 0, 1), 2);
    wait_group_read_back(g.label);
    find_every_change("STOP 1, limit 2, pass 2 changes every decision", shape, g, trial);
    send_with_config(g, config_for(shape, 2, 0, 1), 2);
    wait_group_read_back(g.label);
  endtask

  // What the wait costs: one 64-symbol group with ready held at 1 and a pass limit of 5, at STOP 0 and at STOP 1. At
  // STOP 1 each pass from 3 on waits until the pass before it has been compared, and the last pass waits in either
  // case. The last round's comparisons end within two rounds of its issue, so a wait may cost two rounds at most.
  task automatic test_stop_wait();
    int passes = 5;
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    group_expectation off;
    group_expectation on;
    longint off_cycles;
    longint on_cycles;
    real cost;
    ready_mode = READY_HIGH;
    find_falling(64, passes, "STOP 0, ready high", shape, g, trial);
    send_with_config(g, config_for(shape, passes), passes);
    off = send_queue[send_queue.size() - 1];
    wait_drained();
    g = g.copy("STOP 1, ready high");
    send_with_config(g, config_for(shape, passes, 0, 1), passes);
    on = send_queue[send_queue.size() - 1];
    wait_drained();
    off_cycles = off.last_vector_cycle - off.first_vector_cycle + 1;
    on_cycles = on.last_vector_cycle - on.first_vector_cycle + 1;
    cost = real'(on_cycles - off_cycles) / real'(passes - 2);
    $display("[%0d] wait cost: %0d passes of %0d symbols take %0d cycles from first to last vector at STOP 0 and %0d at STOP 1",
             core_cycle, passes, trial.symbols, off_cycles, on_cycles);
    $display("[%0d] wait cost: %0.1f and %0.1f cycles a pass, so each of the %0d waits costs %0.1f cycles, %0.2f%% of a pass at STOP 0",
             core_cycle, real'(off_cycles) / real'(passes), real'(on_cycles) / real'(passes), passes - 2,
             cost, 100.0 * cost * real'(passes) / real'(off_cycles));
    $display("FIGURE stop_wait_cycles_per_pass %0.1f", cost);
    if (on_cycles - off_cycles > (passes - 2) * 32) begin
      fail($sformatf("STOP 1 adds %0d cycles to %0d passes, over two rounds for each of the %0d waits", on_cycles - off_cycles,
                     passes, passes - 2));
    end
  endtask

  // A STOP write during a group takes effect at the next group
  task automatic test_stop_written();
    group_shape shape;
    group_stimulus first;
    group_stimulus second;
    group_stimulus third;
    group_expectation running_group;
    expected_set trial;
    int rise;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ring_traffic_percent = 10;

    // First group at STOP 0
    find_rise(0, 0, "STOP 0, 1 written during it", shape, first, trial, rise);
    send_with_config(first, config_for(shape, 8), trial.passes);
    running_group = send_queue[send_queue.size() - 1];
    wait_config_safe();
    ring_write(3, 32'h0000_0001);
    ring_read(3);
    ring_wait_idle();
    if (running_group.finished) fail("the first group ended before the STOP write");
    $display("[%0d] STOP written to 1 during group %0d", core_cycle, first.id);

    // Second group at STOP 1, with 0 written back during it
    second = first.copy("STOP 1, 0 written during it");
    second.expect_passes = rise;
    send_group(second);
    running_group = send_queue[send_queue.size() - 1];
    wait_config_safe();
    ring_write(3, 32'hFFFF_FFFE);
    ring_read(3);
    ring_wait_idle();
    if (running_group.finished) fail("the second group ended before the STOP write");
    $display("[%0d] STOP written to 0 during group %0d", core_cycle, second.id);

    // Third group back at STOP 0
    third = first.copy("STOP 0 again");
    third.expect_passes = trial.passes;
    send_group(third);
    wait_group_read_back("STOP written during groups");
  endtask

  // All ones written to CONTROL and THRESHOLD leave STOP at 0, and all ones written to STOP set bit 0 alone
  task automatic test_stop_ones();
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    int rise;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    ring_traffic_percent = 5;
    find_rise(0, 0, "CONTROL and THRESHOLD all ones", shape, g, trial, rise);
    g.expect_passes = trial.passes;
    wait_config_safe();
    set_config(config_for(shape, 8));
    ring_write(1, 32'hFFFF_FFFF);
    ring_read(1);
    ring_read(3);
    ring_write(2, 32'hFFFF_FFFF);
    ring_read(2);
    ring_read(3);
    ring_write(2, 32'h0000_0000);
    ring_read(3);
    ring_wait_idle();
    send_group(g);
    wait_group_read_back(g.label);

    // STOP written all ones, then bit 0 cleared with the others set
    wait_config_safe();
    ring_write(3, 32'hFFFF_FFFF);
    ring_read(3);
    ring_wait_idle();
    g = g.copy("STOP all ones");
    g.expect_passes = rise;
    send_group(g);
    wait_group_read_back(g.label);
    ring_write(3, 32'hFFFF_FFFE);
    ring_read(3);
    ring_read(1);
    ring_wait_idle();
  endtask

  // Each reset alone in mid-group with STOP at 1, and the ring reset in each cycle around the configuration copy
  task automatic test_stop_reset();
    group_shape shape;
    group_stimulus g;
    group_stimulus base;
    expected_set trial;
    int rise;
    int written;
    int reset;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ring_traffic_percent = 20;

    // The ring reset: the group keeps its copy of STOP, which reads 0 after the reset
    find_rise(0, 0, "STOP 1, ring reset in mid-group", shape, g, trial, rise);
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
    while (expected_groups.size() == 0 || expected_groups[0].vector_count < 300) @(posedge core_clk);
    $display("[%0d] ring reset after %0d vector beats of group %0d", core_cycle, expected_groups[0].vector_count, g.id);
    reset_pulse(0, 1);
    ring_read(3);
    ring_wait_idle();
    wait_group_read_back(g.label);
    g = g.copy("STOP 0 after the ring reset");
    send_with_config(g, config_for(shape, 8), trial.passes);
    wait_group_read_back(g.label);

    // The core reset: the group is dropped, and the next group takes STOP at 1 again
    g = g.copy("STOP 1, core reset in mid-group");
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
    while (expected_groups.size() == 0 || expected_groups[0].vector_count < 300) @(posedge core_clk);
    $display("[%0d] core reset after %0d vector beats of group %0d", core_cycle, expected_groups[0].vector_count, g.id);
    reset_pulse(1, 0);
    wait_drained();
    g = g.copy("STOP 1 after the core reset");
    g.expect_passes = rise;
    send_group(g);
    wait_group_read_back(g.label);

    // The ring reset around the copy: every written value with STOP 1, or every reset value with STOP 0
    if (copy_boundary < 0) fail("the configuration copy was not located before the phase");
    ready_mode = READY_HIGH;
    ring_traffic_percent = 40;
    find_every_change("built group for the copy", shape, base, trial);
    written = 0;
    reset = 0;
    for (int offset = copy_boundary - 6; offset <= copy_boundary + 6; offset++) begin
      group_expectation e;
      int started_before;
      if (offset < 0) continue;
      g = base.copy($sformatf("STOP 1, ring reset %0d cycles into the load", offset));
      wait_config_safe();
      set_config(config_for(shape, 8, 0, 1));
      started_before = groups_started;
      send_group(g, 1);
      e = send_queue[send_queue.size() - 1];
      while (groups_started == started_before) @(posedge core_clk);
      core_wait(offset);
      reset_pulse(0, 1);
      wait_drained();
      if (!e.finished) fail($sformatf("group %0d did not finish after a ring reset alone", g.id));
      if (e.chosen_alternative == 0) written++;
      else reset++;
    end
    $display("[%0d] ring resets around the copy: %0d groups ran with the written values and STOP 1, %0d with the reset values",
             core_cycle, written, reset);
    if (written == 0 || reset == 0) fail("the ring resets did not fall on both sides of the configuration copy");
  endtask

  // Passes that end under stalls, with STOP at 1
  task automatic test_stop_stalls();
    group_shape shape;
    group_stimulus g;
    expected_set trial;
    int rise;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ring_traffic_percent = 10;
    bin_gap_percent = 10;
    find_rise(0, 0, "STOP 1, ready at 50%", shape, g, trial, rise);
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
    find_falling(16, 4, "STOP 1, counts fall, ready at 50%", shape, g, trial);
    send_with_config(g, config_for(shape, 8, 0, 1), trial.passes);
    find_every_change("STOP 1, pass 2 changes every decision, ready at 50%", shape, g, trial);
    send_with_config(g, config_for(shape, 8, 0, 1), 2);
    wait_drained();
    ready_mode = READY_BURSTY;
    find_rise(0, 0, "STOP 1, bursty ready", shape, g, trial, rise);
    send_with_config(g, config_for(shape, 8, 0, 1), rise);
  endtask

  // Main program
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    stimulus_random = new(longint'(seed));
    timing_random = new(longint'(seed) + 64'd1000003);
    builder = new(stimulus_random);
    model = new(LANES);
    $display("test %s, seed %0d, LANES %0d, core period %0.3f ns", test_name, seed, LANES, core_period_ns);

    // Both resets from time zero, except where the run starts from a random state
    if (test_name != "resets") begin
      reset_pulse(1, 1);
      core_wait(4);
    end

    case (test_name)
      "workload": test_workload();
      "ready_high": test_ready_high();
      "backpressure": begin
        test_backpressure();
        next_phase("stop_stalls");
        test_stop_stalls();
        next_phase("final_hold");
        test_final_hold();
      end
      "qam": test_qam();
      "passes": begin
        watchdog_cycles = 800000;
        test_passes();
        next_phase("threshold_passes");
        test_threshold_passes();
        next_phase("threshold_high");
        test_threshold_high();
        next_phase("threshold_issue");
        test_threshold_issue();
        next_phase("stop_passes");
        test_stop_passes();
        next_phase("stop_limits");
        test_stop_limits();
        next_phase("stop_wait");
        test_stop_wait();
      end
      "short": test_short();
      "malformed": begin
        test_malformed();
        next_phase("early_discard");
        test_early_discard();
      end
      "ring": begin
        test_ring();
        next_phase("threshold_written");
        test_threshold_written();
        next_phase("control_ones");
        test_control_ones();
        next_phase("stop_written");
        test_stop_written();
        next_phase("stop_ones");
        test_stop_ones();
      end
      "resets": begin
        test_resets();
        next_phase("threshold_reset");
        test_threshold_reset();
        next_phase("stop_reset");
        test_stop_reset();
      end
      "idle_wake": test_idle_wake();
      "singular": test_singular();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
