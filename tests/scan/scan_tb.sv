// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int RANDOM_BITS = 512;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire m_res_tlast;
  wire m_res_tvalid;
  wire ring_out_valid;
  wire s_bin_tready;
  wire [255:0] m_res_tdata;
  wire [1:0] m_res_tuser;
  wire [47:0] ring_out_data;

  ceq_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(1'b1),
    .m_res_tvalid(m_res_tvalid),
    .ring_clk(ring_clk),
    .ring_in_valid(1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_rst_n(1'b1),
    .s_bin_tlast(1'b0),
    .s_bin_tready(s_bin_tready),
    .s_bin_tvalid(1'b0),
    .scan_en(scan_en),
    .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser),
    .ring_in_data(48'd0),
    .ring_out_data(ring_out_data),
    .s_bin_tdata(128'd0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the tracer
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  int cycles;

  // Pattern a chain: zeros to flush, a walking 1, zeros until it leaves, then random bits
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int ones_seen [CHAINS];

  real shift_ns = 10.0;
  real ring_offset_ns = 3.0;

  initial begin
    string table_path;
    int file;
    int index;
    int count;
    int seed;

    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "no +chains=FILE");
    void'($value$plusargs("shift_ns=%f", shift_ns));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Read the chain table
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    file = $fopen(table_path, "r");
    if (file == 0) $fatal(1, "cannot read %s", table_path);
    while (!$feof(file)) begin
      int chain_length;
      int chain_inversions;
      count = $fscanf(file, "chain %d length %d inversions %d\n", index, chain_length, chain_inversions);
      if (count != 3) break;
      if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d is out of range", index);
      length[index] = chain_length;
      inversions[index] = chain_inversions;
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) $fatal(1, "chain %0d is missing from %s", i, table_path);
      if (length[i] > longest) longest = length[i];
    end

    // Build the patterns, with zeros after the random bits until the longest chain has emptied
    cycles = 3 * longest + 1 + RANDOM_BITS;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        if (t < longest) pattern[i][t] = 1'b0;
        else if (t == longest) pattern[i][t] = 1'b1;
        else if (t <= 2 * longest) pattern[i][t] = 1'b0;
        else if (t <= 2 * longest + RANDOM_BITS) pattern[i][t] = 1'($urandom);
        else pattern[i][t] = 1'b0;
      end
    end
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns", CHAINS, longest, cycles, shift_ns);
  end

  // Run both clocks at the shift period, the ring clock offset from the core clock
  initial begin
    #1;
    forever #(shift_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.0 + ring_offset_ns);
    forever #(shift_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Check each output and drive each input at the falling edges of its clock
  task automatic shift_edge(int first, int last, int cycle);
    for (int i = first; i <= last; i++) begin
      if (cycle >= length[i]) begin
        bit expected;
        expected = pattern[i][cycle - length[i]] ^ inversions[i][0];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] < 3) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
          end
          mismatches[i]++;
        end
        if ((scan_out[i] ^ inversions[i][0]) === 1'b1 && cycle - length[i] <= 2 * longest) ones_seen[i]++;
      end
      if (cycle < cycles) scan_in[i] = pattern[i][cycle];
    end
  endtask

  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    #0.5;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      shift_edge(0, RING_CHAIN - 1, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    #0.5;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge ring_clk);
      shift_edge(RING_CHAIN, RING_CHAIN, cycle);
    end
    ring_done = 1'b1;
  end

  // Report each chain
  initial begin
    int failed;
    wait (core_done && ring_done);
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit good;
      good = mismatches[i] == 0 && ones_seen[i] == 1 && compared[i] > 0;
      $display("scan: chain %0d %s: %0d flops, %0d inversions, %0d bits compared, %0d mismatches, walking 1 seen %0d times",
               i, good ? "pass" : "FAIL", length[i], inversions[i], compared[i], mismatches[i], ones_seen[i]);
      if (!good) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
