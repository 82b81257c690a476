// Engine smoke testbench

`timescale 1ps / 1ps

module ceq_smoke_tb;
  import ceq_pkg::*;

  localparam int CORE_HALF = 445;
  localparam int RING_HALF = 2000;
  localparam int TIMEOUT_CYCLES = 200000;

  logic                  core_clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [127:0]          s_bin_tdata = '0;
  logic                  s_bin_tvalid = 1'b0;
  logic                  s_bin_tlast = 1'b0;
  logic                  s_bin_tready;
  logic [255:0]          m_res_tdata;
  logic [1:0]            m_res_tuser;
  logic                  m_res_tvalid;
  logic                  m_res_tlast;
  logic                  m_res_tready = 1'b0;
  logic                  ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic                  ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic [15:0]           scan_out;

  always #CORE_HALF core_clk = !core_clk;
  always #RING_HALF ring_clk = !ring_clk;

  ceq_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_bin_tdata    (s_bin_tdata),
    .s_bin_tvalid   (s_bin_tvalid),
    .s_bin_tlast    (s_bin_tlast),
    .s_bin_tready   (s_bin_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tuser    (m_res_tuser),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (m_res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Write one ring register through a frame served by the first node
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b1, 4'd0, 2'b00, address, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || !ring_out_data[47] || ring_out_data[31:0] != value) begin
      $display("FAIL ring write to 0x%02h returned %012h", address, ring_out_data);
      failures++;
    end
  endtask

  // Send one beat, holding it until taken
  task automatic send_beat(input logic [127:0] data, input logic last);
    s_bin_tdata = data;
    s_bin_tlast = last;
    s_bin_tvalid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!s_bin_tready);
    #1;
    s_bin_tvalid = 1'b0;
    s_bin_tlast = 1'b0;
  endtask

  // Identity equalizer, bins on a QPSK grid with a little noise
  function automatic logic [31:0] coefficient(int row, int column);
    logic [13:0] real_part;
    real_part = (row == column) ? 14'd4096 : 14'd0;
    return {2'b00, 14'd0, 2'b00, real_part};
  endfunction

  function automatic logic [31:0] bin(int symbol, int subcarrier, int antenna);
    logic [31:0] hash;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    hash = 32'(symbol * 64 + subcarrier * 4 + antenna) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    i_part = hash[0] ? -16'sd1000 : 16'sd1000;
    q_part = hash[1] ? -16'sd1000 : 16'sd1000;
    i_part = i_part + 16'(hash[12:8]) - 16'sd16;
    q_part = q_part + 16'(hash[20:16]) - 16'sd16;
    return {q_part, i_part};
  endfunction

  // Send a group; cut adds that many beats of a partial symbol, extra sends that many beats past 64 symbols
  task automatic send_group(input int symbols, input int cut, input int extra);
    logic [127:0] beat;
    int           beats;
    beats = 16 * symbols + cut + extra;
    for (int k = 0; k < 16; k++) begin
      for (int r = 0; r < 4; r++) begin
        for (int a = 0; a < 4; a++) begin
          beat[32*a +: 32] = coefficient(r, a);
        end
        send_beat(beat, 1'b0);
      end
    end
    for (int b = 0; b < beats; b++) begin
      for (int a = 0; a < 4; a++) begin
        beat[32*a +: 32] = bin(b / 16, b % 16, a);
      end
      send_beat(beat, b == beats - 1);
    end
  endtask

  // Group size, malformed tails and DMA ready share from the command line
  int symbols = 6;
  int cut = 0;
  int extra = 0;
  int ready_percent = 75;
  int pass_limit = 3;

  initial begin
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("cut=%d", cut));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("limit=%d", pass_limit));
  end

  // Random ready from the DMA
  int unsigned ready_state = 32'h1234_5678;

  // With +lazy the DMA raises ready only after it has seen valid
  bit lazy = 1'b0;

  initial begin
    lazy = $test$plusargs("lazy");
  end

  always @(negedge core_clk) begin
    ready_state = ready_state * 1103515245 + 12345;
    m_res_tready <= ((ready_state[30:16] % 100) < 15'(ready_percent)) && (!lazy || (m_res_tvalid && !m_res_tready));
  end

  // Collect and print the result beats, and check each group at its final status beat
  int failures = 0;
  int vectors = 0;
  int estimates = 0;
  int statuses = 0;
  int groups_done = 0;
  int cycles = 0;
  int stalled_cycles = 0;
  int first_vector_cycle = 0;
  int last_vector_cycle = 0;

  // Estimate beats seen for each subcarrier and pass
  int estimate_pass [16];
  int estimates_in_pass [9];

  task automatic check_group(input int passes, input bit malformed);
    $display("smoke: group %0d: %0d vector, %0d estimate, %0d status beats, %0d passes, %0d of %0d cycles stalled",
             groups_done, vectors, estimates, statuses, passes, stalled_cycles, cycles);
    if (vectors > 0) begin
      $display("smoke: %0d cycles from the first vector beat to the last, %0d cycles a pass at the stated rate",
               last_vector_cycle - first_vector_cycle, 16 * ((16 * symbols + LANES - 1) / LANES));
    end
    if (malformed && passes == 0) begin
      if (vectors != 0 || estimates != 0 || statuses != 1) begin
        $display("FAIL discarded group gave beats other than one status beat");
        failures++;
      end
    end else if (vectors != 16 * symbols * passes || estimates != 32 * passes || statuses != passes) begin
      $display("FAIL beat counts do not match %0d passes", passes);
      failures++;
    end
    if (malformed != (cut != 0 || extra != 0 || (discard && groups_done == 0))) begin
      $display("FAIL malformed flag %0d", malformed);
      failures++;
    end
    vectors = 0;
    estimates = 0;
    statuses = 0;
    estimate_pass = '{default: 0};
    estimates_in_pass = '{default: 0};
    groups_done++;
  endtask

  always @(posedge core_clk) begin
    cycles++;
    if (dut.stall) begin
      stalled_cycles++;
    end
    if (m_res_tvalid && m_res_tready) begin
      case (m_res_tuser)
        BEAT_VECTOR: begin
          int pass;
          int subcarrier;
          int symbol;
          pass = int'(m_res_tdata[193:190]);
          subcarrier = int'(m_res_tdata[189:186]);
          symbol = int'(m_res_tdata[185:180]);
          if (subcarrier * symbols + symbol != vectors % (16 * symbols)) begin
            $display("FAIL vector out of order: pass %0d k %0d n %0d, expected vector %0d", pass, subcarrier, symbol, vectors);
            failures++;
          end
          if (vectors < 8 || subcarrier * symbols + symbol == 0) begin
            $display("vector  pass %0d k %2d n %2d x0 %6d/%6d d %03h %03h %03h %03h changed %b", pass, subcarrier, symbol,
                     $signed(m_res_tdata[15:0]), $signed(m_res_tdata[31:16]),
                     m_res_tdata[139:128], m_res_tdata[151:140], m_res_tdata[163:152], m_res_tdata[175:164], m_res_tdata[179:176]);
          end
          if (pass > 1 && estimate_pass[subcarrier] < pass - 1) begin
            $display("FAIL vector of pass %0d for k %0d before the estimate of pass %0d", pass, subcarrier, pass - 1);
            failures++;
          end
          if (vectors == 0) begin
            first_vector_cycle = cycles;
          end
          last_vector_cycle = cycles;
          vectors++;
        end
        BEAT_ESTIMATE: begin
          if (estimates < 4) begin
            $display("estimate pass %0d k %2d half %0d singular %0d", m_res_tdata[231:228], m_res_tdata[227:224], m_res_tdata[232], m_res_tdata[233]);
          end
          if (m_res_tdata[232]) begin
            estimate_pass[m_res_tdata[227:224]] = int'(m_res_tdata[231:228]);
          end
          estimates_in_pass[m_res_tdata[231:228]]++;
          estimates++;
        end
        BEAT_STATUS: begin
          $display("status  pass %0d changes %0d singular %04h final %0d malformed %0d N %0d last %0d", m_res_tdata[3:0], m_res_tdata[16:4],
                   m_res_tdata[32:17], m_res_tdata[33], m_res_tdata[34], m_res_tdata[41:35], m_res_tlast);
          statuses++;
          if (m_res_tdata[3:0] != 0 && estimates_in_pass[m_res_tdata[3:0]] != 32) begin
            $display("FAIL status of pass %0d after %0d of its estimate beats", m_res_tdata[3:0], estimates_in_pass[m_res_tdata[3:0]]);
            failures++;
          end
          if (m_res_tdata[33] != m_res_tlast) begin
            $display("FAIL final flag differs from tlast");
            failures++;
          end
          if (m_res_tlast) begin
            check_group(int'(m_res_tdata[3:0]), m_res_tdata[34]);
          end
        end
        default: begin
          $display("FAIL beat kind %0d", m_res_tuser);
          failures++;
        end
      endcase
    end
  end

  // Count edges of the gated core tree
  int gated_edges = 0;

  always @(posedge dut.core_gclk) begin
    gated_edges++;
  end

  task automatic check_idle(input string when);
    int edges_at_start;
    edges_at_start = gated_edges;
    repeat (64) @(posedge core_clk);
    if (gated_edges != edges_at_start) begin
      $display("FAIL core tree ran %0d edges while idle %s", gated_edges - edges_at_start, when);
      failures++;
    end else begin
      $display("smoke: core tree stopped while idle %s", when);
    end
  endtask

  // Measure the wake-up from the first valid beat to ready
  int valid_edge = -1;
  int ready_edge = -1;

  always @(posedge core_clk) begin
    if (s_bin_tvalid && valid_edge < 0) begin
      valid_edge = cycles;
    end
    if (s_bin_tready && ready_edge < 0) begin
      ready_edge = cycles;
    end
  end

  // Stimulus
  int groups = 1;
  bit discard = 1'b0;
  bit sending_done = 1'b0;
  int core_reset = 0;
  int ring_reset = 0;
  process sender;

  // No handshake may complete while the core reset is asserted
  always @(posedge core_clk) begin
    if (!core_rst_n && ((s_bin_tvalid && s_bin_tready) || (m_res_tvalid && m_res_tready))) begin
      $display("FAIL handshake during core reset");
      failures++;
    end
  end

  initial begin
    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("core_reset=%d", core_reset));
    void'($value$plusargs("ring_reset=%d", ring_reset));
    discard = $test$plusargs("discard");

    $display("smoke: reset");
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    $display("smoke: ring writes, pass limit %0d", pass_limit);
    ring_write(8'h01, 32'(pass_limit));
    for (int s = 0; s < 4; s++) begin
      ring_write(8'h04 + 8'(s), 32'h0000_0901);
    end
    check_idle("after reset");

    if (discard) begin
      $display("smoke: sending a group cut short among its equalizer beats");
      for (int b = 0; b < 10; b++) begin
        send_beat(128'(b), b == 9);
      end
    end

    fork
      begin
        sender = process::self();
        for (int g = 0; g < groups; g++) begin
          $display("smoke: sending group %0d of %0d symbols at cycle %0d", g, symbols, cycles);
          send_group(symbols, cut, extra);
        end
        sending_done = 1'b1;
      end
    join_none

    // Reset the ring for 40 of its cycles while the group arrives; the group must wait for its configuration
    if (ring_reset > 0) begin
      fork
        begin
          repeat (ring_reset) @(posedge core_clk);
          $display("smoke: ring reset at cycle %0d", cycles);
          ring_rst_n = 1'b0;
          repeat (40) @(posedge ring_clk);
          ring_rst_n = 1'b1;
          $display("smoke: ring reset released at cycle %0d", cycles);
        end
      join_none
    end

    // Reset the core in mid-group, then send one group more
    if (core_reset > 0) begin
      repeat (core_reset) @(posedge core_clk);
      $display("smoke: core reset at cycle %0d with %0d vector beats out", cycles, vectors);
      sender.kill();
      #200;
      core_rst_n = 1'b0;
      s_bin_tvalid = 1'b0;
      s_bin_tlast = 1'b0;
      repeat (32) @(posedge core_clk);
      #200;
      core_rst_n = 1'b1;
      vectors = 0;
      estimates = 0;
      statuses = 0;
      estimate_pass = '{default: 0};
      estimates_in_pass = '{default: 0};
      groups_done = 0;
      groups = 1;
      discard = 1'b0;
      repeat (3) @(posedge core_clk);
      check_idle("after the core reset");
      valid_edge = -1;
      ready_edge = -1;
      fork
        begin
          $display("smoke: sending a group of %0d symbols after the reset at cycle %0d", symbols, cycles);
          send_group(symbols, cut, extra);
          sending_done = 1'b1;
        end
      join_none
    end

    fork
      begin
        wait (groups_done == groups + int'(discard) && sending_done);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(posedge core_clk);
        $display("FAIL timeout after %0d cycles", TIMEOUT_CYCLES);
        failures++;
      end
    join_any
    disable fork;
    repeat (200) @(posedge core_clk);

    if (ready_edge - valid_edge - 1 != 3) begin
      $display("FAIL s_bin_tready rose at the edge %0d after the one that first sampled s_bin_tvalid, not 3", ready_edge - valid_edge - 1);
      failures++;
    end else begin
      $display("smoke: s_bin_tready rose at the third edge after the one that first sampled s_bin_tvalid");
    end
    if (dut.u_ring_node.status_word[31:28] != 4'(groups + int'(discard))) begin
      // The core's group count restarts at reset, while the ring keeps STATUS
      $display("FAIL STATUS register reads 0x%08h", dut.u_ring_node.status_word);
      failures++;
    end else begin
      $display("smoke: STATUS register reads 0x%08h", dut.u_ring_node.status_word);
    end
    if (s_bin_tready || m_res_tvalid) begin
      $display("FAIL engine not idle: tready %0d tvalid %0d", s_bin_tready, m_res_tvalid);
      failures++;
    end
    check_idle("after the last group");
    if (failures == 0) begin
      $display("PASS smoke");
    end else begin
      $display("FAIL smoke with %0d failures", failures);
    end
    $finish;
  end

endmodule
