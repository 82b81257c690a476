// Result stage

module ceq_result
  import ceq_pkg::*;
(
  input  logic                              clk,
  input  logic                              port_clk,
  input  logic                              rst_n,
  input  logic [3:0]                        cycle,
  input  logic                              running,
  output logic                              stall,

  // Lanes' vectors in slot P, with their change flags
  input  descriptor_t [LANES-1:0]           lane_descriptor,
  input  logic [LANES-1:0][3:0][31:0]       lane_x,
  input  logic [LANES-1:0][3:0][11:0]       lane_decision,
  input  logic [LANES-1:0][3:0]             change_flags,

  // Estimate beats
  input  logic                              est_valid,
  output logic                              est_ready,
  input  logic [255:0]                      est_data,
  input  logic                              est_block,

  // Status beats
  input  logic                              status_valid,
  output logic                              status_ready,
  input  logic [255:0]                      status_data,
  input  logic                              status_last,

  // Result stream
  input  logic                              m_res_tready,
  output logic                              head_valid,
  output logic [255:0]                      m_res_tdata,
  output logic [1:0]                        m_res_tuser,
  output logic                              m_res_tlast,
  output logic                              final_taken,

  output logic                              busy
);

  // Registered stall at the port
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= head_valid && !m_res_tready;
    end
  end

  // Walk the lanes in order through each slot P window
  logic [2:0]  vector_lane;
  logic        window_end;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t vector_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        vector_available;

  assign window_end = running && !stall && (cycle == 4'd7);

  always_comb begin
    vector_descriptor = '0;
    for (int l = 0; l < LANES; l++) begin
      if (vector_lane == 3'(l)) begin
        vector_descriptor = lane_descriptor[l];
      end
    end
  end

  assign vector_available = vector_descriptor.valid;

  // Pick the beat to place, vectors first
  logic         pop;
  logic         tail_valid;
  logic [255:0] tail_data;
  logic [1:0]   tail_user;
  logic         tail_last;
  logic         room;
  logic         offer;
  logic         push;
  logic         push_vector;
  logic         push_status;
  logic         push_estimate;
  logic [255:0] push_data;
  logic [1:0]   push_user;
  logic         push_last;

  assign room = !tail_valid;
  assign offer = room && !stall;
  assign push_vector = offer && vector_available;
  assign push_status = offer && !vector_available && status_valid;
  assign push_estimate = offer && !vector_available && !status_valid && !est_block && est_valid;
  assign push = push_vector || push_status || push_estimate;

  assign est_ready = offer && !vector_available && !status_valid && !est_block;
  assign status_ready = offer && !vector_available;

  always_comb begin
    push_data = '0;
    push_user = BEAT_VECTOR;
    push_last = 1'b0;
    if (push_status) begin
      push_data = status_data;
      push_user = BEAT_STATUS;
      push_last = status_last;
    end else if (push_estimate) begin
      push_data = est_data;
      push_user = BEAT_ESTIMATE;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (vector_lane == 3'(l)) begin
          push_data[127:0] = lane_x[l];
          push_data[175:128] = lane_decision[l];
          push_data[179:176] = change_flags[l];
        end
      end
      push_data[185:180] = vector_descriptor.symbol;
      push_data[189:186] = vector_descriptor.subcarrier;
      push_data[193:190] = vector_descriptor.pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_lane <= '0;
    end else if (window_end) begin
      vector_lane <= '0;
    end else if (push_vector) begin
      vector_lane <= vector_lane + 3'd1;
    end
  end

  // Two-beat skid, head at the port
  assign pop = head_valid && m_res_tready;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || tail_valid || (head_valid && !m_res_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (pop) begin
      tail_valid <= 1'b0;
    end else if (push && head_valid) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && !pop) begin
      tail_data <= push_data;
      tail_user <= push_user;
      tail_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      m_res_tdata <= tail_data;
    end else if (push && (!head_valid || pop)) begin
      m_res_tdata <= push_data;
    end
  end

  // Reset the beat kind and last flag so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_res_tuser <= BEAT_VECTOR;
      m_res_tlast <= 1'b0;
    end else if (pop && tail_valid) begin
      m_res_tuser <= tail_user;
      m_res_tlast <= tail_last;
    end else if (push && (!head_valid || pop)) begin
      m_res_tuser <= push_user;
      m_res_tlast <= push_last;
    end
  end

  assign busy = head_valid || tail_valid;

  // Mark the edge after the final status beat is taken
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      final_taken <= 1'b0;
    end else begin
      final_taken <= pop && m_res_tlast;
    end
  end

  // A lane's vector is taken before the lanes move to the next round.
  logic vector_lost;

  always_comb begin
    vector_lost = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_descriptor[l].valid && 3'(l) >= vector_lane && !(push_vector && 3'(l) == vector_lane)) begin
        vector_lost = window_end;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !vector_lost);

endmodule
