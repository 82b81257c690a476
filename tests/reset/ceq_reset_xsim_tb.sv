// Four-state reset test of the engine

`timescale 1ns/1ps

module ceq_reset_xsim_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int SYMBOLS = 4;
  localparam int STALL_CYCLES = 300;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORT_LIMIT = 10;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [127:0] s_bin_tdata = '0;
  logic         s_bin_tvalid = 1'b0;
  logic         s_bin_tlast = 1'b0;
  logic         s_bin_tready;
  logic [255:0] m_res_tdata;
  logic [1:0]   m_res_tuser;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ceq_engine dut (.*);

  // Run the clocks at their functional periods, ring_clk from a random phase
  always begin
    #0.444 core_clk = 1'b1;
    #0.445 core_clk = 1'b0;
  end

  initial begin
    #(0.001 * ($urandom % 4000));
    forever begin
      #2.0 ring_clk = ~ring_clk;
    end
  end

  // Check every control output from the end of reset on
  logic checking = 1'b0;
  logic in_reset = 1'b0;
  int   unknowns = 0;
  int   reset_leaks = 0;
  int   core_samples = 0;
  int   ring_samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({s_bin_tready, m_res_tvalid, m_res_tlast, m_res_tuser, scan_out})) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $error("%0.3f ns: unknown output: s_bin_tready %b m_res_tvalid %b m_res_tlast %b m_res_tuser %b scan_out %b",
                 $realtime, s_bin_tready, m_res_tvalid, m_res_tlast, m_res_tuser, scan_out);
        end
      end
    end
    if (in_reset && (s_bin_tready !== 1'b0 || m_res_tvalid !== 1'b0)) begin
      reset_leaks++;
      if (reset_leaks <= REPORT_LIMIT) begin
        $error("%0.3f ns: in reset, s_bin_tready %b m_res_tvalid %b", $realtime, s_bin_tready, m_res_tvalid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $error("%0.3f ns: unknown output: ring_out_valid %b", $realtime, ring_out_valid);
        end
      end
    end
    if (in_reset && ring_out_valid !== 1'b0) begin
      reset_leaks++;
      if (reset_leaks <= REPORT_LIMIT) begin
        $error("%0.3f ns: in reset, ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // Give one bin beat, holding it until it is taken
  task automatic send_beat(input logic [127:0] data, input logic last);
    s_bin_tdata <= data;
    s_bin_tlast <= last;
    s_bin_tvalid <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (s_bin_tready !== 1'b1);
    s_bin_tvalid <= 1'b0;
    s_bin_tlast <= 1'b0;
  endtask

  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  int beats_taken = 0;
  always @(posedge core_clk) begin
    if (checking && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      beats_taken++;
    end
  end

  initial begin
    logic [127:0] beat;
    int start_core;
    int start_ring;

    // Assert both resets before the first edge, on unknown state
    #(0.001 * (10 + $urandom % 400));
    $display("reset xsim: both resets asserted at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start_core = core_edges;
    start_ring = ring_edges;
    @(posedge core_clk);
    in_reset = 1'b1;

    // Hold them for their minimum length, then release both
    wait (core_edges - start_core >= CORE_RESET_CYCLES && ring_edges - start_ring >= RING_RESET_CYCLES);
    #(0.001 * (50 + $urandom % 300));
    in_reset = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset xsim: released at %0.3f ns after %0d core_clk and %0d ring_clk edges",
             $realtime, core_edges - start_core, ring_edges - start_ring);

    // Idle with m_res_tready low
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("reset xsim: %0d idle cycles done, offering a group of %0d symbols", IDLE_CYCLES, SYMBOLS);

    // Offer identity equalizers, then bins, still with m_res_tready low
    for (int beat_index = 0; beat_index < 64; beat_index++) begin
      beat = '0;
      beat[32 * (beat_index % 4) +: 14] = 14'd4096;
      send_beat(beat, 1'b0);
    end
    for (int bin = 0; bin < 16 * SYMBOLS; bin++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        beat[32 * antenna +: 32] = $urandom;
      end
      send_beat(beat, bin == 16 * SYMBOLS - 1);
    end
    $display("reset xsim: group taken at %0.3f ns", $realtime);
    repeat (STALL_CYCLES) @(posedge core_clk);

    // Let results drain under random ready
    $display("reset xsim: %0d stalled cycles done, draining under random ready", STALL_CYCLES);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      m_res_tready <= ($urandom % 4) != 0;
      @(posedge core_clk);
    end
    checking = 1'b0;

    $display("reset xsim: %0d core_clk and %0d ring_clk samples, %0d result beats taken, %0d unknown, %0d ports open in reset",
             core_samples, ring_samples, beats_taken, unknowns, reset_leaks);
    if (unknowns == 0 && reset_leaks == 0) begin
      $display("PASS reset xsim");
    end else begin
      $error("FAIL reset xsim");
    end
    $finish;
  end

endmodule
