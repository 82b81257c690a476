// Fetch cone of a mutant

module fetch_cone
  import ceq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic [3:0]              cycle,
  input  descriptor_t [LANES-1:0] descriptors,
  input  logic                    bin_write,
  input  logic [3:0][127:0]       addressed_words
);

  // Original fetch behind its gates
  logic                        original_active;
  logic                        original_read;
  logic [7:0]                  original_address;
  logic                        original_fetch_enable;
  logic                        original_bin_enable;
  logic                        original_fetch_clk;
  logic [3:0][127:0]           original_read_data;
  logic [LANES-1:0][3:0][31:0] original_lane_bins;

  fetch_enables_original u_original_enables (
    .fetch_active (original_active),
    .stall        (stall),
    .rst_n        (rst_n),
    .bin_write    (bin_write),
    .fetch_read   (original_read),
    .fetch_enable (original_fetch_enable),
    .bin_enable   (original_bin_enable)
  );

  ceq_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_fetch_enable),
    .test_enable (1'b0),
    .gated_clk   (original_fetch_clk)
  );

  ceq_bin_fetch u_original (
    .clk          (original_fetch_clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .descriptors  (descriptors),
    .read_enable  (original_read),
    .read_address (original_address),
    .read_data    (original_read_data),
    .lane_bins    (original_lane_bins),
    .active       (original_active)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_original_buffer
    bin_buffer_read u_buffer (
      .clk            (clk),
      .enable         (original_bin_enable),
      .write          (bin_write),
      .addressed_word (addressed_words[a]),
      .read_data      (original_read_data[a])
    );
  end

  // Mutated fetch behind its gates
  logic                        mutant_active;
  logic                        mutant_read;
  logic [7:0]                  mutant_address;
  logic                        mutant_fetch_enable;
  logic                        mutant_bin_enable;
  logic                        mutant_fetch_clk;
  logic [3:0][127:0]           mutant_read_data;
  logic [LANES-1:0][3:0][31:0] mutant_lane_bins;

  fetch_enables_mutant u_mutant_enables (
    .fetch_active (mutant_active),
    .stall        (stall),
    .rst_n        (rst_n),
    .bin_write    (bin_write),
    .fetch_read   (mutant_read),
    .fetch_enable (mutant_fetch_enable),
    .bin_enable   (mutant_bin_enable)
  );

  ceq_clock_gate u_mutant_gate (
    .clk         (clk),
    .enable      (mutant_fetch_enable),
    .test_enable (1'b0),
    .gated_clk   (mutant_fetch_clk)
  );

  ceq_bin_fetch_mutant u_mutant (
    .clk          (mutant_fetch_clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .descriptors  (descriptors),
    .read_enable  (mutant_read),
    .read_address (mutant_address),
    .read_data    (mutant_read_data),
    .lane_bins    (mutant_lane_bins),
    .active       (mutant_active)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_mutant_buffer
    bin_buffer_read u_buffer (
      .clk            (clk),
      .enable         (mutant_bin_enable),
      .write          (bin_write),
      .addressed_word (addressed_words[a]),
      .read_data      (mutant_read_data[a])
    );
  end

  // Toggle the clock at every step
  // Only the edges that pass the root gate are steps here, and the inputs may change at any step, so a stopped root
  // clock needs no steps of its own.
  logic first;
  logic toggles;

  clock_steps u_steps (
    .clk     (clk),
    .first   (first),
    .toggles (toggles)
  );

  always_comb begin
    assume (toggles);
  end

  // Count the edges of the core clock that see the reset
  logic       edge_seen = 1'b0;
  logic [1:0] reset_edges = 2'd0;
  logic       last_edge_in_reset = 1'b1;

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
    last_edge_in_reset <= !rst_n;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // Start both copies from one power-up state
  always_comb begin
    if (first) begin
      assume (u_mutant.capture == u_original.capture);
      assume (u_mutant.capture_lane == u_original.capture_lane);
      assume (u_mutant.capture_column == u_original.capture_column);
      assume (mutant_lane_bins == original_lane_bins);
      assume (mutant_read_data == original_read_data);
      assume (u_mutant_gate.u_icg.enable_latch == u_original_gate.u_icg.enable_latch);
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_power_up
    always_comb begin
      if (first) begin
        assume (g_mutant_buffer[a].u_buffer.u_clock_gate.u_icg.enable_latch == g_original_buffer[a].u_buffer.u_clock_gate.u_icg.enable_latch);
      end
    end
  end

  // Hold the reset for two edges, as the synchronizer does, before it may be released
  always_comb begin
    if (last_edge_in_reset && reset_edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // Hold the stall low after an edge in reset, since the reset clears it
  always_comb begin
    if (reset_edges != 2'd0) begin
      assume (!stall);
    end
  end

  // Keep the bin writes apart from the fetch reads, as the group sequence does
  always_comb begin
    if (edge_seen && bin_write) begin
      assume (!original_read);
    end
  end

  // Compare what the rest of the engine sees outside reset
  always_comb begin
    if (rst_n) begin
      assert (mutant_active == original_active);
      assert (mutant_read == original_read);
      assert (mutant_bin_enable == original_bin_enable);
    end
  end

  // Compare the fetch state, except in the cycle after the first edge of a reset
  // These are the steps of the induction: a capture always uses the lane, column and word of its own read.
  logic settled;

  assign settled = (reset_edges != 2'd1);

  always_comb begin
    if (settled) begin
      assert (mutant_lane_bins == original_lane_bins);
      assert (u_mutant.capture == u_original.capture);
      if (u_original.capture) begin
        assert (u_mutant.capture_lane == u_original.capture_lane);
        assert (u_mutant.capture_column == u_original.capture_column);
        assert (mutant_read_data == original_read_data);
      end
    end
  end

  // Compare the buffer addresses and writes at every step, so that both copies read one memory
  always_comb begin
    assert (mutant_address == original_address);
    if (bin_write) begin
      assert (mutant_bin_enable == original_bin_enable);
    end
  end

  // Show that the gates differ, that the copies part in reset, and that a capture is reached outside reset
  always_comb begin
    cover (mutant_fetch_enable != original_fetch_enable);
    cover (u_mutant.capture != u_original.capture);
    cover (rst_n && settled && u_original.capture);
  end

endmodule
