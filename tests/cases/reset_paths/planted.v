// Planted reset paths: the core synchronizer asserts its output with the pin, the ring synchronizer registers it

module ceq_engine (core_clk, core_rst_n, ring_clk, ring_rst_n, s_bin_tvalid, s_bin_tready, m_res_tvalid, ring_out_valid);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input s_bin_tvalid;
  output s_bin_tready;
  output m_res_tvalid;
  output ring_out_valid;

  wire high;
  wire core_stage1_n;
  wire core_stage1;
  wire core_stage2_n;
  wire core_reset_n;
  wire ready_next;
  wire ready_n;
  wire ready;
  wire ring_stage_n;
  wire ring_stage;
  wire ring_reset;
  wire ring_reset_n;
  wire ring_valid_n;
  wire ring_valid;

  TIEHIx1_ASAP7_75t_L tie (.H(high));

  // Core side: both stages cleared by the pin
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.reset_stage1  (.CLK(core_clk), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(core_stage1_n));
  INVx1_ASAP7_75t_L core_stage1_inv (.A(core_stage1_n), .Y(core_stage1));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.reset_stage2  (.CLK(core_clk), .D(core_stage1), .RESETN(core_rst_n), .SETN(high), .QN(core_stage2_n));
  INVx1_ASAP7_75t_L core_reset_inv (.A(core_stage2_n), .Y(core_reset_n));
  AND2x2_ASAP7_75t_L ready_and (.A(core_reset_n), .B(s_bin_tvalid), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_L \u_ingest.ready  (.CLK(core_clk), .D(ready_next), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_inv (.A(ready_n), .Y(ready));
  AND2x2_ASAP7_75t_L ready_gate (.A(ready), .B(core_rst_n), .Y(s_bin_tready));
  AND2x2_ASAP7_75t_L valid_gate (.A(ready), .B(core_rst_n), .Y(m_res_tvalid));

  // Ring side: the first stage cleared by the pin, the second registered
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset_sync.reset_stage  (.CLK(ring_clk), .D(high), .RESETN(ring_rst_n), .SETN(high), .QN(ring_stage_n));
  INVx1_ASAP7_75t_L ring_stage_inv (.A(ring_stage_n), .Y(ring_stage));
  DFFHQNx1_ASAP7_75t_L \u_ring_reset_sync.reset_registered  (.CLK(ring_clk), .D(ring_stage), .QN(ring_reset));
  INVx1_ASAP7_75t_L ring_reset_inv (.A(ring_reset), .Y(ring_reset_n));
  DFFHQNx1_ASAP7_75t_L \u_ring_node.valid  (.CLK(ring_clk), .D(ring_reset_n), .QN(ring_valid_n));
  INVx1_ASAP7_75t_L ring_valid_inv (.A(ring_valid_n), .Y(ring_valid));
  AND2x2_ASAP7_75t_L ring_gate (.A(ring_valid), .B(ring_rst_n), .Y(ring_out_valid));
endmodule
