// Group status crossing

module ceq_cdc_status
  import ceq_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    status_valid,
  input  status_t status,
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  output logic    status_update,
  output status_t ring_status
);

  logic    transfer_request;
  logic    request_ring;
  logic    acknowledge;
  logic    acknowledge_core;
  logic    waiting;
  status_t waiting_status;
  status_t sent_status;
  logic    start;
  logic    finish;

  // Core side: send the newest status when the handshake is idle
  ceq_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  assign start = !transfer_request && !acknowledge_core && (waiting || status_valid);
  assign finish = transfer_request && acknowledge_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      transfer_request <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b0;
      end else if (status_valid) begin
        waiting <= 1'b1;
      end

      if (start) begin
        transfer_request <= 1'b1;
      end else if (finish) begin
        transfer_request <= 1'b0;
      end
    end
  end

  // The sent word has no reset and holds through a core reset, because the ring can still be capturing it then.
  always_ff @(posedge core_clk) begin
    if (status_valid) begin
      waiting_status <= status;
    end
    if (core_rst_n && start) begin
      sent_status <= status_valid ? status : waiting_status;
    end
  end

  // Ring side: update once per request
  ceq_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (transfer_request),
    .data_out (request_ring)
  );

  // Acknowledge at the edge after the update. The ring domain takes an asserting reset one edge late, so an update
  // made at that edge is cleared with the registers, and the request then stays unanswered until the reset ends.
  logic updated;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      updated <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      updated <= request_ring;
      acknowledge <= updated && request_ring;
    end
  end

  assign status_update = request_ring && !updated;
  assign ring_status = sent_status;

endmodule
