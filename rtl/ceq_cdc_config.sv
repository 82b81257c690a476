// Configuration snapshot crossing

module ceq_cdc_config
  import ceq_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  config_t live_config,
  input  logic    live_stop,
  input  logic    core_clk,
  input  logic    core_gated_clk,
  input  logic    core_rst_n,
  input  logic    request,
  output logic    config_valid,
  output config_t group_config,
  output logic    group_stop,
  output logic    busy
);

  logic    transfer_request;
  logic    request_ring;
  logic    acknowledge;
  logic    acknowledge_core;
  config_t normalized;
  config_t snapshot;

  // Normalize the register values
  always_comb begin
    normalized.change_threshold = live_config.change_threshold;
    normalized.pass_limit = live_config.pass_limit;
    if (live_config.pass_limit == 4'd0) begin
      normalized.pass_limit = 4'd1;
    end else if (live_config.pass_limit > 4'd8) begin
      normalized.pass_limit = 4'd8;
    end
    for (int s = 0; s < STREAMS; s++) begin
      normalized.axis_bits[s] = live_config.axis_bits[s];
      if (live_config.axis_bits[s] == 3'd0) begin
        normalized.axis_bits[s] = 3'd1;
      end else if (live_config.axis_bits[s] == 3'd7) begin
        normalized.axis_bits[s] = 3'd6;
      end
      normalized.slicer_shift[s] = live_config.slicer_shift[s];
      if (live_config.slicer_shift[s] == 4'd15) begin
        normalized.slicer_shift[s] = 4'd14;
      end
    end
  end

  // Ring side: acknowledge follows the request
  ceq_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (transfer_request),
    .data_out (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ring;
    end
  end

  // The snapshot has no reset so that a ring reset never changes it under a capture in the core.
  always_ff @(posedge ring_clk) begin
    if (request_ring && !acknowledge) begin
      snapshot <= normalized;
    end
  end

  // The STOP bit travels beside the snapshot, taken at the same edge and likewise without a reset
  logic snapshot_stop;

  always_ff @(posedge ring_clk) begin
    if (request_ring && !acknowledge) begin
      snapshot_stop <= live_stop;
    end
  end

  // Core side: raise the request, capture on acknowledge.
  // A request is a one-cycle pulse and clears config_valid. One that arrives during a transfer starts another after it.
  ceq_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  logic request_pending;
  logic start;
  logic finish;

  assign start = !transfer_request && !acknowledge_core && (request_pending || request);
  assign finish = transfer_request && acknowledge_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_pending <= 1'b0;
      transfer_request <= 1'b0;
      config_valid <= 1'b0;
      group_config.change_threshold <= '0;
      group_config.pass_limit <= 4'd8;
      group_config.axis_bits <= {STREAMS{3'd1}};
      group_config.slicer_shift <= '0;
    end else begin
      if (start) begin
        request_pending <= 1'b0;
      end else if (request) begin
        request_pending <= 1'b1;
      end

      if (start) begin
        transfer_request <= 1'b1;
      end else if (finish) begin
        transfer_request <= 1'b0;
      end

      if (request) begin
        config_valid <= 1'b0;
      end else if (finish && !request_pending) begin
        config_valid <= 1'b1;
      end

      if (finish) begin
        group_config <= snapshot;
      end
    end
  end

  // The core's copy of the STOP bit is clocked behind the root clock gate, where the crossing's spare cells hang.
  // The gate stays open while a transfer is requested or under way, so the copy is taken with the rest of it.
  assign busy = request_pending || transfer_request;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      group_stop <= 1'b0;
    end else if (finish) begin
      group_stop <= snapshot_stop;
    end
  end

endmodule
