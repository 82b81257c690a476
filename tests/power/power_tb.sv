// Netlist workloads for power

`timescale 1ns / 1ps

module power_tb;

  import ceq_tb_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_bin_tdata = '0;
  logic s_bin_tvalid = 1'b0;
  logic s_bin_tlast = 1'b0;
  logic m_res_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;

  wire s_bin_tready;
  wire [255:0] m_res_tdata;
  wire [1:0] m_res_tuser;
  wire m_res_tvalid;
  wire m_res_tlast;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

  ceq_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .m_res_tvalid(m_res_tvalid),
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_out_valid(ring_out_valid),
    .ring_rst_n(ring_rst_n),
    .s_bin_tlast(s_bin_tlast),
    .s_bin_tready(s_bin_tready),
    .s_bin_tvalid(s_bin_tvalid),
    .scan_en(1'b0),
    .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser),
    .ring_in_data(ring_in_data),
    .ring_out_data(ring_out_data),
    .s_bin_tdata(s_bin_tdata),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  real core_ns;
  real core_half_ns;
  real ring_ns = 4.0;
  localparam real DRIVE_NS = 0.1;

  // Take the core period of the grade under test
  initial begin
    if (!$value$plusargs("core_ns=%f", core_ns)) $fatal(1, "no +core_ns=PERIOD");
    void'($value$plusargs("ring_ns=%f", ring_ns));
    $display("power: core clock period %0.3f ns, ring clock period %0.3f ns", core_ns, ring_ns);

    // Split the period into whole picoseconds, because halves of 0.4445 ns would round to a period of 890 ps
    core_half_ns = $floor(core_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
      #(core_ns - core_half_ns) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.7;
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Count core cycles and result beats
  longint core_cycles = 0;
  int beats_taken = 0;
  int groups_done = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (m_res_tvalid && m_res_tready) begin
      beats_taken <= beats_taken + 1;
      if (m_res_tlast) groups_done <= groups_done + 1;
    end
  end

  // Write one register through the ring, as a request of hop count 0
  task automatic ring_write(int address, logic [31:0] value);
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b1, 4'd0, 2'd0, 8'(address), value};
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Start the activity record
  longint window_start;
  realtime window_start_ns;
  task automatic start_window(string path);
    $display("power: recording activity into %s from cycle %0d", path, core_cycles);
    $dumpfile(path);
    $dumpvars(0, dut);
    window_start = core_cycles;
    window_start_ns = $realtime;
  endtask

  task automatic end_window();
    $display("power: window of %0d core cycles (%0.1f ns), %0d result beats, %0d groups finished",
             core_cycles - window_start, $realtime - window_start_ns, beats_taken, groups_done);
    $dumpflush;
    $finish;
  endtask

  // Send one group, holding each beat until it is taken
  task automatic send_group(group_stimulus group);
    for (int i = 0; i < group.beats(); i++) begin
      s_bin_tvalid = 1'b1;
      s_bin_tdata = group.data[i];
      s_bin_tlast = group.last[i];
      do @(posedge core_clk); while (!s_bin_tready);
      #(DRIVE_NS);
    end
    s_bin_tvalid = 1'b0;
    s_bin_tlast = 1'b0;
  endtask

  initial begin
    string workload;
    string activity;
    int idle_cycles;
    int full_cycles;
    int axis_bits[4];
    tb_random random;
    group_builder builder;
    group_stimulus groups[2];

    axis_bits = '{4, 3, 2, 4};
    if (!$value$plusargs("workload=%s", workload)) $fatal(1, "no +workload=full|idle");
    if (!$value$plusargs("activity=%s", activity)) $fatal(1, "no +activity=FILE");
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 4000;
    if (!$value$plusargs("full_cycles=%d", full_cycles)) full_cycles = 1500;

    // Hold both resets past their minimum lengths
    repeat (40) @(posedge core_clk);
    repeat (10) @(posedge ring_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Set the pass limit and each stream's slicer as the top testbench's workload does
    ring_write(1, control_image(8));
    for (int s = 0; s < 4; s++) ring_write(4 + s, stream_image(axis_bits[s], largest_shift(axis_bits[s])));
    repeat (8) @(posedge ring_clk);

    if (workload == "idle") begin
      // Let the engine settle, then record it waiting
      repeat (200) @(posedge core_clk);
      start_window(activity);
      repeat (idle_cycles) @(posedge core_clk);
      if (s_bin_tready || m_res_tvalid) $fatal(1, "the engine was not idle");
      end_window();
    end else if (workload == "full") begin
      // Build two groups of 64 symbols and send them back to back
      random = new(1);
      builder = new(random);
      for (int g = 0; g < 2; g++) begin
        group_shape shape;
        shape = new();
        shape.symbols = 64;
        shape.axis_bits = axis_bits;
        for (int s = 0; s < 4; s++) shape.slicer_shift[s] = largest_shift(axis_bits[s]);
        shape.noise_steps = 0.13;
        shape.preamble_error = 0.3;
        groups[g] = builder.build(shape, $sformatf("load %0d", g));
      end
      // Record a window that starts with the first vector beat of pass 2, once every unit is busy
      fork
        begin
          send_group(groups[0]);
          send_group(groups[1]);
        end
        begin
          @(posedge core_clk iff (m_res_tvalid && m_res_tuser == 2'd0 && m_res_tdata[193:190] == 4'd2));
          start_window(activity);
          repeat (full_cycles) @(posedge core_clk);
          end_window();
        end
      join
    end else begin
      $fatal(1, "unknown workload %s", workload);
    end
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 200000;
    wait (core_cycles > limit);
    $fatal(1, "no end after %0d core cycles, %0d result beats", limit, beats_taken);
  end

endmodule
