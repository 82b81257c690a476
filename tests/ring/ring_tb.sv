// Ring node and crossing testbench

`timescale 1ns / 1ps

module ring_tb;
  import ceq_pkg::*;

  // Clocks and raw resets
  real  ring_half_ns;
  real  core_half_ns;
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_reset_raw_n = 1'b0;
  logic core_reset_raw_n = 1'b0;
  logic clocks_running = 1'b0;

  always begin
    wait (clocks_running);
    #(ring_half_ns) ring_clk = ~ring_clk;
  end

  always begin
    wait (clocks_running);
    #(core_half_ns) core_clk = ~core_clk;
  end

  // Design under test
  logic                  ring_rst_n;
  logic                  core_rst_n;
  logic                  ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic                  ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  config_t               live_config;
  logic                  live_stop;
  logic                  status_update;
  status_t               ring_status;
  logic                  config_request = 1'b0;
  logic                  config_valid;
  config_t               group_config;
  logic                  group_stop;
  logic                  status_valid = 1'b0;
  status_t               core_status = '0;

  ceq_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_reset_raw_n),
    .reset_out_n (ring_rst_n)
  );

  ceq_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_raw_n),
    .reset_out_n (core_rst_n)
  );

  ceq_ring_node u_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .ring_reset_raw_n (ring_reset_raw_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .live_config      (live_config),
    .live_stop        (live_stop),
    .status_update    (status_update),
    .status           (ring_status)
  );

  ceq_cdc_config u_config (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .live_config    (live_config),
    .live_stop      (live_stop),
    .core_clk       (core_clk),
    .core_gated_clk (core_clk),
    .core_rst_n     (core_rst_n),
    .request        (config_request),
    .config_valid   (config_valid),
    .group_config   (group_config),
    .group_stop     (group_stop)
  );

  ceq_cdc_status u_status (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .status_valid  (status_valid),
    .status        (core_status),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .status_update (status_update),
    .ring_status   (ring_status)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reference register values
  logic [3:0]       model_pass_limit;
  logic [12:0]      model_change_threshold;
  logic             model_stop;
  logic [3:0][2:0]  model_axis_bits;
  logic [3:0][3:0]  model_slicer_shift;
  logic [31:0]      model_status_word;
  logic [7:0][12:0] model_changes;
  logic [3:0]       model_groups;

  task automatic model_reset();
    model_pass_limit = 4'd8;
    model_change_threshold = '0;
    model_stop = 1'b0;
    model_axis_bits = {4{3'd1}};
    model_slicer_shift = '0;
    model_status_word = '0;
    model_changes = '0;
    model_groups = '0;
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] value;
    value = '0;
    if (address == 8'h00) begin
      value = 32'h0003_0000 | 32'(LANES);
    end else if (address == 8'h01) begin
      value = {28'd0, model_pass_limit};
    end else if (address == 8'h02) begin
      value = {19'd0, model_change_threshold};
    end else if (address == 8'h03) begin
      value = {31'd0, model_stop};
    end else if (address >= 8'h04 && address <= 8'h07) begin
      value = {20'd0, model_slicer_shift[address[1:0]], 5'd0, model_axis_bits[address[1:0]]};
    end else if (address == 8'h08) begin
      value = model_status_word;
    end else if (address >= 8'h10 && address <= 8'h17) begin
      value = {19'd0, model_changes[address[2:0]]};
    end
    return value;
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] data);
    if (address == 8'h01) begin
      model_pass_limit = data[3:0];
    end else if (address == 8'h02) begin
      model_change_threshold = data[12:0];
    end else if (address == 8'h03) begin
      model_stop = data[0];
    end else if (address >= 8'h04 && address <= 8'h07) begin
      model_axis_bits[address[1:0]] = data[2:0];
      model_slicer_shift[address[1:0]] = data[11:8];
    end
  endtask

  // Normalize as the register map defines
  function automatic config_t expected_config();
    config_t value;
    value.change_threshold = model_change_threshold;
    value.pass_limit = (model_pass_limit == 0) ? 4'd1 : (model_pass_limit >= 9) ? 4'd8 : model_pass_limit;
    for (int s = 0; s < 4; s++) begin
      value.axis_bits[s] = (model_axis_bits[s] == 0) ? 3'd1 : (model_axis_bits[s] == 7) ? 3'd6 : model_axis_bits[s];
      value.slicer_shift[s] = (model_slicer_shift[s] == 15) ? 4'd14 : model_slicer_shift[s];
    end
    return value;
  endfunction

  function automatic logic [31:0] status_word(input status_t value);
    logic [31:0] word;
    word = '0;
    word[3:0] = value.passes;
    word[10:4] = value.symbols;
    word[11] = value.malformed;
    word[27:12] = value.singular;
    word[31:28] = model_groups;
    return word;
  endfunction

  // Status bookkeeping
  status_t sent [$];
  int      delivered_index = -1;
  int      deliveries = 0;
  logic    ring_reset_since_delivery = 1'b0;

  task automatic check_delivery(input status_t value);
    int found;
    found = -1;
    for (int i = 0; i < sent.size(); i++) begin
      if (sent[i] == value) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail("status delivered that was never sent");
    end else if (found < delivered_index) begin
      fail($sformatf("status %0d delivered after status %0d", found, delivered_index));
    end else if (found == delivered_index && !ring_reset_since_delivery) begin
      fail($sformatf("status %0d delivered twice", found));
    end
    delivered_index = found;
    deliveries++;
    ring_reset_since_delivery = 1'b0;
  endtask

  // Configuration window: every normalized value the registers held since the request, with STOP beside it
  typedef struct packed {
    logic    stop;
    config_t settings;
  } snapshot_t;

  function automatic snapshot_t expected_snapshot();
    return '{stop: model_stop, settings: expected_config()};
  endfunction

  snapshot_t allowed [$];
  logic    window_open = 1'b0;
  int      configs_checked = 0;

  // Ring reference model, one edge at a time
  int                    ring_edges_released = 0;
  logic                  model_in_reset;
  logic                  expected_valid = 1'b0;
  logic [RING_WIDTH-1:0] expected_data = '0;
  int                    frames_served = 0;
  int                    frames_passed = 0;
  int                    frames_dropped = 0;

  always @(posedge ring_clk) begin
    logic serve;
    if (!ring_reset_raw_n) begin
      ring_edges_released = 0;
    end else if (ring_edges_released < 3) begin
      ring_edges_released++;
    end
    model_in_reset = (ring_edges_released <= 2);

    if (model_in_reset) begin
      if (ring_in_valid) begin
        frames_dropped++;
      end
      model_reset();
      expected_valid = 1'b0;
      ring_reset_since_delivery = 1'b1;
    end else begin
      serve = ring_in_valid && !ring_in_data[47] && ring_in_data[45:42] == 4'd0;
      if (serve && ring_in_data[46]) begin
        model_write(ring_in_data[39:32], ring_in_data[31:0]);
      end
      expected_valid = ring_in_valid;
      expected_data = ring_in_data;
      if (serve) begin
        expected_data[47] = 1'b1;
        expected_data[31:0] = model_read(ring_in_data[39:32]);
        frames_served++;
      end else begin
        if (!ring_in_data[47] && ring_in_data[45:42] != 4'd0) begin
          expected_data[45:42] = ring_in_data[45:42] - 4'd1;
        end
        if (ring_in_valid) begin
          frames_passed++;
        end
      end

      // Status read in the update's own cycle gives the old value
      if (status_update) begin
        check_delivery(ring_status);
        model_groups = model_groups + 4'd1;
        model_status_word = status_word(ring_status);
        model_changes = ring_status.changes;
      end
    end

    if (window_open) begin
      allowed.push_back(expected_snapshot());
    end
  end

  // Compare the ring output with the model
  always @(negedge ring_clk) begin
    if (ring_out_valid !== (expected_valid && ring_reset_raw_n)) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid && ring_reset_raw_n));
    end else if (ring_out_valid && ring_out_data !== expected_data) begin
      fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected_data));
    end
  end

  // Check the port valid falls at once with the raw ring reset
  always @(negedge ring_reset_raw_n) begin
    #0.001;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid still high after the ring reset asserted");
    end
  end

  // Core side observers
  logic config_valid_seen = 1'b0;
  logic request_taken = 1'b0;

  always @(posedge core_clk) begin
    request_taken = 1'b0;
    if (!core_rst_n) begin
      window_open = 1'b0;
    end else begin
      if (config_request) begin
        allowed.delete();
        allowed.push_back(expected_snapshot());
        window_open = 1'b1;
        request_taken = 1'b1;
      end
      if (status_valid) begin
        sent.push_back(core_status);
      end
    end
  end

  always @(negedge core_clk) begin
    logic found;
    if (request_taken && config_valid) begin
      fail("config_valid still high in the cycle after a request");
    end
    if (config_valid && !config_valid_seen) begin
      found = 1'b0;
      foreach (allowed[i]) begin
        if (allowed[i] == {group_stop, group_config}) begin
          found = 1'b1;
        end
      end
      if (!window_open) begin
        fail("config_valid rose without a request");
      end else if (!found) begin
        fail($sformatf("snapshot %h with STOP %b was never held by the registers since the request", group_config, group_stop));
      end
      window_open = 1'b0;
      configs_checked++;
    end
    config_valid_seen = config_valid;
  end

  // Random ring traffic
  logic random_traffic = 1'b0;
  logic random_writes = 1'b1;
  logic poll_status = 1'b0;

  function automatic logic [7:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 7) begin
      return 8'($urandom_range(0, 8'h17));
    end
    return 8'($urandom);
  endfunction

  function automatic logic [31:0] random_data();
    logic [31:0] data;
    data = $urandom;
    if ($urandom_range(0, 1) == 1) begin
      data[31:12] = '0;
      data[7:4] = '0;
    end
    return data;
  endfunction

  always @(negedge ring_clk) begin
    logic [RING_WIDTH-1:0] frame;
    if (random_traffic) begin
      frame = '0;
      frame[47] = ($urandom_range(0, 7) == 0);
      frame[46] = random_writes && ($urandom_range(0, 1) == 1);
      frame[45:42] = ($urandom_range(0, 1) == 1) ? 4'd0 : 4'($urandom_range(1, 15));
      frame[41:40] = 2'($urandom);
      frame[39:32] = random_address();
      frame[31:0] = random_data();
      if (poll_status) begin
        frame = request_frame(1'b0, 4'd0, ($urandom_range(0, 1) == 1) ? 8'h08 : 8'h10 + 8'($urandom_range(0, 7)), 32'd0);
      end
      ring_in_valid <= ($urandom_range(0, 3) != 0);
      ring_in_data <= frame;
    end
  end

  task automatic stop_traffic();
    random_traffic = 1'b0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    @(negedge ring_clk);
  endtask

  // Send one frame and return what comes out
  task automatic ring_transfer(input logic [RING_WIDTH-1:0] frame, output logic [RING_WIDTH-1:0] response);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    if (!ring_out_valid) begin
      fail($sformatf("frame not passed on (raw reset %b, sync %b, edges %0d)", ring_reset_raw_n, ring_rst_n, ring_edges_released));
    end
    response = ring_out_data;
  endtask

  function automatic logic [RING_WIDTH-1:0] request_frame(input logic write, input logic [3:0] hops,
                                                          input logic [7:0] address, input logic [31:0] data);
    return {1'b0, write, hops, 2'b00, address, data};
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [RING_WIDTH-1:0] response;
    ring_transfer(request_frame(1'b0, 4'd0, address, 32'd0), response);
    if (!response[47]) begin
      fail("read not answered");
    end
    data = response[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [31:0] after);
    logic [RING_WIDTH-1:0] response;
    ring_transfer(request_frame(1'b1, 4'd0, address, data), response);
    if (!response[47]) begin
      fail("write not answered");
    end
    after = response[31:0];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] after;
    ring_write(address, data, after);
    if (after !== expected) begin
      fail($sformatf("write of %h to %h answers %h, expected %h", data, address, after, expected));
    end
  endtask

  // Reset helpers
  task automatic hold_reset_minimum();
    fork
      repeat (8) @(posedge ring_clk);
      repeat (32) @(posedge core_clk);
    join
  endtask

  // Frames are dropped until the third edge after release
  task automatic release_ring_reset();
    ring_reset_raw_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic wait_cycles(input int ring_cycles, input int core_cycles);
    fork
      repeat (ring_cycles) @(posedge ring_clk);
      repeat (core_cycles) @(posedge core_clk);
    join
  endtask

  // Core side helpers
  task automatic request_config();
    @(negedge core_clk);
    config_request = 1'b1;
    @(negedge core_clk);
    config_request = 1'b0;
  endtask

  task automatic wait_config_valid(input string context_name);
    int cycles;
    cycles = 0;
    while (!(config_valid && config_valid_seen) && cycles < 400) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 400) begin
      fail($sformatf("%s: snapshot never completed", context_name));
    end
  endtask

  task automatic send_status(input status_t value);
    @(negedge core_clk);
    status_valid = 1'b1;
    core_status = value;
    @(negedge core_clk);
    status_valid = 1'b0;
  endtask

  function automatic status_t random_status();
    logic [159:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return bits[$bits(status_t)-1:0];
  endfunction

  task automatic settle();
    wait_cycles(40, 40);
  endtask

  task automatic expect_status(input status_t value, input string context_name);
    if (model_status_word !== status_word(value) || model_changes !== value.changes) begin
      fail($sformatf("%s: STATUS %h, expected %h", context_name, model_status_word, status_word(value)));
    end
    expect_read(8'h08, status_word(value));
    for (int p = 0; p < 8; p++) begin
      expect_read(8'h10 + 8'(p), {19'd0, value.changes[p]});
    end
  endtask

  // Write a configuration that differs from the current one in every field
  task automatic write_distinct_config(input int seed_value);
    logic [31:0] after;
    ring_write(8'h01, 32'(1 + seed_value % 8), after);
    ring_write(8'h02, 32'((seed_value * 1237 + 1) % 8192), after);
    ring_write(8'h03, 32'(seed_value % 2), after);
    for (int s = 0; s < 4; s++) begin
      ring_write(8'h04 + 8'(s), {20'd0, 4'((seed_value + s) % 15), 5'd0, 3'(1 + (seed_value + s) % 6)}, after);
    end
  endtask

  // Longest handshake round trip in core cycles, with margin
  function automatic int transfer_span();
    return int'((8.0 * ring_half_ns + 8.0 * core_half_ns) / core_half_ns) + 6;
  endfunction

  // Test phases
  task automatic test_registers();
    logic [31:0] data;
    logic [RING_WIDTH-1:0] response;
    logic [RING_WIDTH-1:0] frame;
    $display("phase registers: reset values, decode, response bit, hop count");

    expect_read(8'h00, {8'h00, 8'h03, 8'h00, 8'(LANES)});
    expect_read(8'h01, 32'h0000_0008);
    expect_read(8'h02, 32'h0000_0000);
    expect_read(8'h03, 32'h0000_0000);
    for (int s = 0; s < 4; s++) begin
      expect_read(8'h04 + 8'(s), 32'h0000_0001);
    end
    expect_read(8'h08, 32'h0);
    for (int p = 0; p < 8; p++) begin
      expect_read(8'h10 + 8'(p), 32'h0);
    end

    // Write every field and read it back the next cycle
    expect_write(8'h01, 32'hFFFF_FFFF, 32'h0000_000F);
    expect_read(8'h01, 32'h0000_000F);
    expect_read(8'h02, 32'h0000_0000);
    expect_read(8'h03, 32'h0000_0000);
    if (live_config.change_threshold !== 13'd0 || live_stop !== 1'b0) begin
      fail("a write of all ones to CONTROL changed the threshold or STOP");
    end
    expect_write(8'h02, 32'hFFFF_FFFF, 32'h0000_1FFF);
    expect_read(8'h02, 32'h0000_1FFF);
    expect_read(8'h01, 32'h0000_000F);
    expect_read(8'h03, 32'h0000_0000);
    if (live_stop !== 1'b0) begin
      fail("a write of all ones to THRESHOLD changed STOP");
    end
    expect_write(8'h03, 32'hFFFF_FFFF, 32'h0000_0001);
    expect_read(8'h03, 32'h0000_0001);
    expect_read(8'h02, 32'h0000_1FFF);
    expect_read(8'h01, 32'h0000_000F);
    if (live_stop !== 1'b1) begin
      fail("a write of all ones to STOP left it at 0");
    end
    expect_write(8'h03, 32'hFFFF_FFFE, 32'h0000_0000);
    expect_read(8'h03, 32'h0000_0000);
    expect_write(8'h03, 32'h0000_0001, 32'h0000_0001);
    expect_write(8'h02, 32'hA5A5_E123, 32'h0000_0123);
    expect_read(8'h02, 32'h0000_0123);
    expect_write(8'h05, 32'hFFFF_FFFF, 32'h0000_0F07);
    expect_read(8'h05, 32'h0000_0F07);
    expect_read(8'h04, 32'h0000_0001);
    expect_write(8'h00, 32'h1234_5678, {8'h00, 8'h03, 8'h00, 8'(LANES)});
    expect_write(8'h08, 32'hFFFF_FFFF, 32'h0);
    expect_write(8'h10, 32'hFFFF_FFFF, 32'h0);

    // Sweep every address for decode
    for (int a = 0; a < 256; a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF, data);
      if (data !== model_read(8'(a))) begin
        fail($sformatf("address %h answers %h", a, data));
      end
    end

    // Pass frames for other nodes and served frames unchanged
    frame = request_frame(1'b1, 4'd5, 8'h01, 32'h0000_0003);
    ring_transfer(frame, response);
    if (response !== request_frame(1'b1, 4'd4, 8'h01, 32'h0000_0003)) begin
      fail($sformatf("hop count not decreased: %h", response));
    end
    frame = {1'b1, 1'b1, 4'd0, 2'b11, 8'h01, 32'h0000_0002};
    ring_transfer(frame, response);
    if (response !== frame) begin
      fail("answered frame changed");
    end
    expect_read(8'h01, 32'h0000_000F);

    // Back-to-back write and read of one register
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= request_frame(1'b1, 4'd0, 8'h06, 32'h0000_0A03);
    @(negedge ring_clk);
    ring_in_data <= request_frame(1'b0, 4'd0, 8'h06, 32'h0);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    if (ring_out_data[31:0] !== 32'h0000_0A03) begin
      fail("read right after a write missed the new value");
    end

    // Run random traffic against the model
    random_traffic = 1'b1;
    repeat (3000) @(posedge ring_clk);
    stop_traffic();
    $display("  served %0d, passed %0d", frames_served, frames_passed);
  endtask

  task automatic test_ring_reset_frames();
    int served_before;
    $display("phase ring reset: frames at and after release");
    random_traffic = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      repeat ($urandom_range(3, 20)) @(posedge ring_clk);
      #($urandom_range(1, 999) * ring_half_ns / 500.0);
      ring_reset_raw_n = 1'b0;
      hold_reset_minimum();
      #($urandom_range(1, 999) * ring_half_ns / 500.0);
      ring_reset_raw_n = 1'b1;
    end
    stop_traffic();

    // Offer a read in every cycle from the release on
    ring_reset_raw_n = 1'b0;
    hold_reset_minimum();
    @(negedge ring_clk);
    ring_reset_raw_n = 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_data <= request_frame(1'b0, 4'd0, 8'h01, 32'h0);
    served_before = frames_served;
    repeat (2) @(posedge ring_clk);
    if (frames_served != served_before || ring_out_valid) begin
      fail("frame served before the third edge after release");
    end
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    if (!ring_out_valid || ring_out_data[31:0] !== 32'h8) begin
      fail("frame at the third edge after release not served");
    end
    $display("  dropped %0d frames in reset", frames_dropped);
  endtask

  task automatic test_config();
    $display("phase snapshot: transfers under random writes");
    random_traffic = 1'b1;
    for (int trial = 0; trial < 60; trial++) begin
      request_config();
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(0, 12)) @(negedge core_clk);
        request_config();
      end
      wait_config_valid("snapshot");
      repeat ($urandom_range(0, 30)) @(negedge core_clk);
    end
    stop_traffic();

    // Check each normalized field exactly
    write_distinct_config(3);
    request_config();
    wait_config_valid("snapshot");
    expect_write(8'h01, 32'h0, 32'h0);
    expect_write(8'h04, 32'h0000_0F00, 32'h0000_0F00);
    expect_write(8'h05, 32'h0000_0E07, 32'h0000_0E07);
    expect_write(8'h06, 32'h0000_0000, 32'h0000_0000);
    expect_write(8'h07, 32'h0000_0106, 32'h0000_0106);
    expect_write(8'h02, 32'hFFFF_F001, 32'h0000_1001);
    expect_write(8'h03, 32'hFFFF_FFFF, 32'h0000_0001);
    request_config();
    wait_config_valid("snapshot");
    if (group_config !== {13'h1001, 4'd1, 4'd1, 4'd0, 4'd14, 4'd14, 3'd6, 3'd1, 3'd6, 3'd1} || group_stop !== 1'b1) begin
      fail($sformatf("normalized snapshot %h, STOP %b", group_config, group_stop));
    end
    expect_write(8'h03, 32'h0000_0000, 32'h0000_0000);
    request_config();
    wait_config_valid("snapshot");
    if (group_stop !== 1'b0) begin
      fail("STOP written 0 still 1 in the snapshot");
    end
    expect_write(8'h01, 32'h0000_000C, 32'h0000_000C);
    request_config();
    wait_config_valid("snapshot");
    if (group_config.pass_limit !== 4'd8) begin
      fail("pass limit 12 not taken as 8");
    end
    $display("  checked %0d snapshots", configs_checked);
  endtask

  task automatic test_status();
    status_t first;
    status_t second;
    status_t third;
    int deliveries_before;
    $display("phase status: single, spaced and burst updates");
    random_traffic = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      send_status(random_status());
      settle();
    end
    stop_traffic();
    expect_status(sent[$], "spaced");

    // A burst of three sends the first and the last
    first = random_status();
    second = random_status();
    third = random_status();
    deliveries_before = deliveries;
    send_status(first);
    send_status(second);
    send_status(third);
    settle();
    if (deliveries - deliveries_before != 2) begin
      fail($sformatf("burst of three gave %0d updates", deliveries - deliveries_before));
    end
    expect_status(third, "burst");

    // Read status registers in every cycle while they update
    random_traffic = 1'b1;
    poll_status = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      send_status(random_status());
      settle();
    end
    poll_status = 1'b0;
    stop_traffic();

    // End bursts in every cycle of a transfer; the last status must arrive
    for (int length = 1; length < transfer_span(); length++) begin
      @(negedge core_clk);
      status_valid = 1'b1;
      for (int i = 0; i < length; i++) begin
        core_status = random_status();
        @(negedge core_clk);
      end
      status_valid = 1'b0;
      settle();
      expect_status(sent[$], $sformatf("burst of %0d", length));
    end

    random_traffic = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      send_status(random_status());
      repeat ($urandom_range(0, 40)) @(negedge core_clk);
    end
    settle();
    stop_traffic();
    expect_status(sent[$], "random");
    $display("  %0d statuses sent, %0d delivered", sent.size(), deliveries);
  endtask

  task automatic test_resets_config();
    int span;
    span = transfer_span();
    $display("phase snapshot resets: each domain alone at %0d offsets", span);

    // Ring reset in each cycle of a snapshot
    for (int offset = 0; offset < span; offset++) begin
      write_distinct_config(offset);
      request_config();
      repeat (offset) @(negedge core_clk);
      #($urandom_range(1, 99) * core_half_ns / 50.0);
      ring_reset_raw_n = 1'b0;
      hold_reset_minimum();
      release_ring_reset();
      wait_config_valid($sformatf("ring reset at offset %0d", offset));
    end

    // Core reset in each cycle of a snapshot, then a fresh one
    for (int offset = 0; offset < span; offset++) begin
      write_distinct_config(offset);
      request_config();
      repeat (offset) @(negedge core_clk);
      #($urandom_range(1, 99) * core_half_ns / 50.0);
      core_reset_raw_n = 1'b0;
      hold_reset_minimum();
      core_reset_raw_n = 1'b1;
      repeat (8) @(negedge core_clk);
      if (config_valid || group_stop !== 1'b0) begin
        fail($sformatf("config_valid %b and STOP copy %b after a core reset", config_valid, group_stop));
      end
      write_distinct_config(offset + 5);
      request_config();
      wait_config_valid($sformatf("core reset at offset %0d", offset));
      if (group_config !== expected_config() || group_stop !== model_stop) begin
        fail($sformatf("core reset at offset %0d: stale snapshot %h, STOP %b", offset, group_config, group_stop));
      end
    end
  endtask

  task automatic test_resets_status();
    int span;
    status_t value;
    status_t next_value;
    int deliveries_before;
    logic delivered_before_reset;
    span = transfer_span();
    $display("phase status resets: each domain alone at %0d offsets", span);

    // Ring reset in each cycle of a status transfer
    for (int offset = 0; offset < span; offset++) begin
      value = random_status();
      deliveries_before = deliveries;
      send_status(value);
      repeat (offset) @(negedge core_clk);
      #($urandom_range(1, 99) * core_half_ns / 50.0);
      delivered_before_reset = (deliveries != deliveries_before);
      ring_reset_raw_n = 1'b0;
      hold_reset_minimum();
      release_ring_reset();
      settle();
      if (!delivered_before_reset) begin
        expect_status(value, $sformatf("ring reset at offset %0d", offset));
      end else if (model_status_word !== 32'h0 && model_status_word !== status_word(value)) begin
        fail($sformatf("ring reset at offset %0d: STATUS %h", offset, model_status_word));
      end
    end

    // Core reset in each cycle of a status transfer, then a fresh one
    for (int offset = 0; offset < span; offset++) begin
      value = random_status();
      next_value = random_status();
      send_status(value);
      repeat (offset) @(negedge core_clk);
      #($urandom_range(1, 99) * core_half_ns / 50.0);
      core_reset_raw_n = 1'b0;
      hold_reset_minimum();
      core_reset_raw_n = 1'b1;
      repeat (8) @(negedge core_clk);
      send_status(next_value);
      settle();
      expect_status(next_value, $sformatf("core reset at offset %0d", offset));
    end
  endtask

  task automatic test_resets_together();
    int span;
    span = transfer_span();
    $display("phase both resets: mid-transfer at %0d offsets", span);
    random_traffic = 1'b1;
    for (int offset = 0; offset < span; offset++) begin
      fork
        request_config();
        send_status(random_status());
      join
      repeat (offset) @(negedge core_clk);
      #($urandom_range(1, 99) * core_half_ns / 50.0);
      ring_reset_raw_n = 1'b0;
      #($urandom_range(0, 99) * core_half_ns / 50.0);
      core_reset_raw_n = 1'b0;
      hold_reset_minimum();
      core_reset_raw_n = 1'b1;
      #($urandom_range(0, 99) * ring_half_ns / 50.0);
      release_ring_reset();
      repeat (8) @(negedge core_clk);
      request_config();
      send_status(random_status());
      wait_config_valid($sformatf("both resets at offset %0d", offset));
      settle();
    end
    stop_traffic();
    expect_status(sent[$], "both resets");
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int ring_ps;
    int core_ps;
    int seed;
    ring_ps = 4000;
    core_ps = 889;
    seed = 1;
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_half_ns = ring_ps / 2000.0;
    core_half_ns = core_ps / 2000.0;
    $display("ring_clk %0d ps, core_clk %0d ps, seed %0d", ring_ps, core_ps, seed);
    model_reset();

    // Start both clocks at unrelated phases
    clocks_running = 1'b1;
    hold_reset_minimum();
    #($urandom_range(1, 999) / 100.0);
    core_reset_raw_n = 1'b1;
    #($urandom_range(1, 999) / 100.0);
    ring_reset_raw_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    test_registers();
    test_ring_reset_frames();
    test_config();
    test_status();
    test_resets_config();
    test_resets_status();
    test_resets_together();

    $display("checked %0d snapshots, %0d status updates, %0d frames served, %0d passed",
             configs_checked, deliveries, frames_served, frames_passed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
