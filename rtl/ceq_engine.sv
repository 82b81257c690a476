// Channel re-estimation and equalization engine

module ceq_engine
  import ceq_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // Bin stream
  input  logic [127:0]          s_bin_tdata,
  input  logic                  s_bin_tvalid,
  input  logic                  s_bin_tlast,
  output logic                  s_bin_tready,

  // Result stream
  output logic [255:0]          m_res_tdata,
  output logic [1:0]            m_res_tuser,
  output logic                  m_res_tvalid,
  output logic                  m_res_tlast,
  input  logic                  m_res_tready,

  // Register ring
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // Scan, stitched after placement
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  assign scan_out = '0;

  // Reset synchronizers
  logic rst_n;
  logic ring_sync_rst_n;

  ceq_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (rst_n)
  );

  ceq_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_sync_rst_n)
  );

  // Free-running port flops: wake, bin ready
  // Wake only on a beat left waiting, so that the last beat of a drained tail does not raise ready again.
  logic wake;
  logic tready;
  logic tready_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      tready <= 1'b0;
    end else begin
      wake <= s_bin_tvalid && !tready;
      tready <= tready_next;
    end
  end

  assign s_bin_tready = tready && core_rst_n;

  // Root clock gate
  logic core_gclk;
  logic root_enable;
  logic ingest_busy;
  logic result_busy;
  logic units_active;

  assign root_enable = !rst_n || wake || tready || ingest_busy || result_busy || units_active || config_busy;

  ceq_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

  // Unit activity and the stall
  logic             stall;
  logic             ingest_active;
  logic             ctrl_active;
  logic             fetch_active;
  logic             store_active;
  logic             coef_active;
  logic             accum_active;
  logic             solver_active;
  logic [LANES-1:0] lane_active;
  logic             running;

  logic             ingest_enable;
  logic             ctrl_enable;
  logic             fetch_enable;
  logic             store_enable;
  logic             coef_enable;
  logic             accum_enable;
  logic             solver_enable;
  logic [LANES-1:0] lane_enable;

  // The broadcast asks for its clock while a set is valid, so its activity keeps the root open only while a group runs. Its loads end long before the group does.
  assign units_active = ctrl_active || fetch_active || store_active || (coef_active && running) || accum_active || solver_active || (|lane_active);

  // The broadcast cannot see which rounds need its bus, so it also runs while the sequencer does.
  assign ingest_enable = ingest_active || !rst_n;
  assign ctrl_enable = (ctrl_active && !stall) || !rst_n;
  assign fetch_enable = (fetch_active && !stall) || !rst_n;
  assign store_enable = (store_active && !stall) || !rst_n;
  assign coef_enable = ((coef_active || running) && !stall) || !rst_n;
  assign accum_enable = (accum_active && !stall) || !rst_n;
  assign solver_enable = (solver_active && !stall) || !rst_n;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_enable
    assign lane_enable[l] = (lane_active[l] && !stall) || !rst_n;
  end

  // Unit clock gates
  logic             ingest_clk;
  logic             ctrl_clk;
  logic             fetch_clk;
  logic             store_clk;
  logic             coef_clk;
  logic             accum_clk;
  logic             solver_clk;
  logic [LANES-1:0] lane_clk;

  ceq_clock_gate u_ingest_gate (
    .clk         (core_gclk),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  ceq_clock_gate u_ctrl_gate (
    .clk         (core_gclk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  ceq_clock_gate u_fetch_gate (
    .clk         (core_gclk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  ceq_clock_gate u_store_gate (
    .clk         (core_gclk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  ceq_clock_gate u_coef_gate (
    .clk         (core_gclk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  ceq_clock_gate u_accum_gate (
    .clk         (core_gclk),
    .enable      (accum_enable),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  ceq_clock_gate u_solver_gate (
    .clk         (core_gclk),
    .enable      (solver_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    ceq_clock_gate u_lane_gate (
      .clk         (core_gclk),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  // Register ring and crossings
  config_t live_config;
  config_t group_config;
  logic    live_stop;
  logic    group_stop;
  logic    config_request;
  logic    config_valid;
  logic    config_busy;
  status_t core_status;
  logic    final_taken;
  logic    status_update;
  status_t ring_status;

  ceq_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_sync_rst_n),
    .ring_reset_raw_n (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .live_config      (live_config),
    .live_stop        (live_stop),
    .status_update    (status_update),
    .status           (ring_status)
  );

  ceq_cdc_config u_cdc_config (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .live_config  (live_config),
    .live_stop    (live_stop),
    .core_clk     (core_clk),
    .core_gated_clk (core_gclk),
    .core_rst_n   (rst_n),
    .request      (config_request && ingest_enable),
    .config_valid (config_valid),
    .group_config (group_config),
    .group_stop   (group_stop),
    .busy         (config_busy)
  );

  ceq_cdc_status u_cdc_status (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .status_valid  (final_taken),
    .status        (core_status),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .status_update (status_update),
    .ring_status   (ring_status)
  );

  // Ingest
  logic                 bin_write;
  logic [7:0]           bin_write_address;
  logic [3:0][127:0]    bin_write_data;
  logic                 ingest_mat_req;
  logic                 ingest_mat_write;
  logic [7:0]           ingest_mat_addr;
  logic [127:0]         ingest_mat_wdata;
  logic                 ingest_mat_grant;
  logic                 group_loaded;
  logic [6:0]           group_symbols;
  logic                 group_malformed;
  logic                 group_discard;
  logic                 group_tag;
  logic                 group_end;
  logic                 end_tag;

  ceq_ingest u_ingest (
    .clk             (ingest_clk),
    .rst_n           (rst_n),
    .s_bin_tdata     (s_bin_tdata),
    .s_bin_tvalid    (s_bin_tvalid),
    .s_bin_tlast     (s_bin_tlast),
    .tready          (tready),
    .tready_next     (tready_next),
    .wake            (wake),
    .bin_write       (bin_write),
    .bin_address     (bin_write_address),
    .bin_data        (bin_write_data),
    .mat_req         (ingest_mat_req),
    .mat_write       (ingest_mat_write),
    .mat_addr        (ingest_mat_addr),
    .mat_wdata       (ingest_mat_wdata),
    .mat_grant       (ingest_mat_grant),
    .config_request  (config_request),
    .group_loaded    (group_loaded),
    .group_symbols   (group_symbols),
    .group_malformed (group_malformed),
    .group_discard   (group_discard),
    .group_tag       (group_tag),
    .group_end       (group_end),
    .end_tag         (end_tag),
    .busy            (ingest_busy),
    .active          (ingest_active)
  );

  // Sequencer
  logic [3:0]              cycle;
  descriptor_t [LANES-1:0] descriptors;
  logic                    load_valid;
  logic [3:0]              load_subcarrier;
  logic                    load_ready;
  logic [1:0]              set_valid;
  logic [1:0][3:0]         set_subcarrier;
  logic                    writeback_done;
  logic [3:0]              writeback_subcarrier;
  logic                    job_valid;
  logic                    job_ready;
  logic [3:0]              job_subcarrier;
  logic [3:0]              job_pass;
  logic [6:0]              job_symbols;
  logic [3:0][3:0]         job_shift;
  logic [3:0][2:0]         job_bits;
  logic                    done_valid;
  logic [3:0]              done_subcarrier;
  logic                    done_singular;
  logic [3:0]              compare_pass;
  logic [12:0]             compare_changes;
  logic                    pass_done;
  logic [3:0]              pass_done_pass;
  logic [12:0]             pass_done_changes;
  logic                    est_taken;
  logic                    est_block;
  logic                    status_valid;
  logic                    status_ready;
  logic [255:0]            status_data;
  logic                    status_last;

  // Pulses from a unit whose clock may stop count once, at the edge that the unit itself sees.
  ceq_ctrl u_ctrl (
    .clk                  (ctrl_clk),
    .rst_n                (rst_n),
    .group_loaded         (group_loaded),
    .group_symbols        (group_symbols),
    .group_malformed      (group_malformed),
    .group_discard        (group_discard),
    .group_tag            (group_tag),
    .group_end            (group_end),
    .end_tag              (end_tag),
    .config_valid         (config_valid),
    .group_config         (group_config),
    .stop_enable          (group_stop),
    .cycle                (cycle),
    .running              (running),
    .descriptors          (descriptors),
    .load_valid           (load_valid),
    .load_subcarrier      (load_subcarrier),
    .load_ready           (load_ready),
    .set_valid            (set_valid),
    .set_subcarrier       (set_subcarrier),
    .writeback_done       (writeback_done && accum_enable),
    .writeback_subcarrier (writeback_subcarrier),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_subcarrier       (job_subcarrier),
    .job_pass             (job_pass),
    .job_symbols          (job_symbols),
    .job_shift            (job_shift),
    .job_bits             (job_bits),
    .done_valid           (done_valid && solver_enable),
    .done_subcarrier      (done_subcarrier),
    .done_singular        (done_singular),
    .compare_pass         (compare_pass),
    .compare_changes      (compare_changes),
    .pass_done            (pass_done),
    .pass_done_pass       (pass_done_pass),
    .pass_done_changes    (pass_done_changes),
    .est_taken            (est_taken),
    .est_block            (est_block),
    .status_valid         (status_valid),
    .status_ready         (status_ready),
    .status_data          (status_data),
    .status_last          (status_last),
    .status               (core_status),
    .active               (ctrl_active)
  );

  // Bin buffers, written by ingest and read by the fetch
  logic [LANES-1:0][3:0][31:0] lane_bins;
  logic                        fetch_read;
  logic [7:0]                  fetch_address;
  logic [3:0][127:0]           bin_read_data;
  logic                        bin_enable;
  logic [7:0]                  bin_address;

  ceq_bin_fetch u_bin_fetch (
    .clk          (fetch_clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .descriptors  (descriptors),
    .read_enable  (fetch_read),
    .read_address (fetch_address),
    .read_data    (bin_read_data),
    .lane_bins         (lane_bins),
    .active       (fetch_active)
  );

  assign bin_enable = bin_write || (fetch_read && fetch_enable);
  assign bin_address = bin_write ? bin_write_address : fetch_address;

  ceq_sram_256x128 u_bin_buf [3:0] (
    .clk         (core_gclk),
    .test_enable (scan_en),
    .enable      (bin_enable),
    .write       (bin_write),
    .address     (bin_address),
    .write_data  (bin_write_data),
    .read_data   (bin_read_data)
  );

  // Coefficient broadcast
  logic [1:0][27:0] coef_bus;
  logic             coef_mat_req;
  logic             coef_mat_write;
  logic [7:0]       coef_mat_addr;
  logic [127:0]     coef_mat_wdata;
  logic             coef_mat_grant;
  logic [127:0]     mat_read_data;

  ceq_coef_bcast u_coef_bcast (
    .clk             (coef_clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .load_valid      (load_valid),
    .load_subcarrier (load_subcarrier),
    .load_ready      (load_ready),
    .set_valid       (set_valid),
    .set_subcarrier  (set_subcarrier),
    .mat_req         (coef_mat_req),
    .mat_write       (coef_mat_write),
    .mat_addr        (coef_mat_addr),
    .mat_wdata       (coef_mat_wdata),
    .mat_grant       (coef_mat_grant),
    .mat_rdata       (mat_read_data),
    .coef_bus        (coef_bus),
    .active          (coef_active)
  );

  // Lanes
  descriptor_t [LANES-1:0]       lane_descriptor;
  logic [LANES-1:0][3:0][31:0]   lane_x;
  logic [LANES-1:0][3:0][11:0]   lane_decision;
  logic [LANES-1:0][47:0]        lane_cross;
  logic [LANES-1:0][27:0]        lane_gram;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ceq_lane u_lane (
      .clk               (lane_clk[l]),
      .rst_n             (rst_n),
      .cycle             (cycle),
      .descriptor_in     (descriptors[l]),
      .bins_in           (lane_bins[l]),
      .coef_bus          (coef_bus),
      .axis_bits         (group_config.axis_bits),
      .slicer_shift      (group_config.slicer_shift),
      .vector_descriptor (lane_descriptor[l]),
      .vector_x          (lane_x[l]),
      .vector_decision   (lane_decision[l]),
      .cross_product     (lane_cross[l]),
      .gram_product      (lane_gram[l]),
      .active            (lane_active[l])
    );
  end

  // Accumulator
  logic         accum_mat_req;
  logic         accum_mat_write;
  logic [7:0]   accum_mat_addr;
  logic [127:0] accum_mat_wdata;
  logic         accum_mat_grant;

  ceq_accum u_accum (
    .clk                  (accum_clk),
    .rst_n                (rst_n),
    .cycle                (cycle),
    .lane_descriptor      (lane_descriptor),
    .lane_cross           (lane_cross),
    .lane_gram            (lane_gram),
    .mat_req              (accum_mat_req),
    .mat_write            (accum_mat_write),
    .mat_addr             (accum_mat_addr),
    .mat_wdata            (accum_mat_wdata),
    .mat_grant            (accum_mat_grant),
    .writeback_done       (writeback_done),
    .writeback_subcarrier (writeback_subcarrier),
    .active               (accum_active)
  );

  // Solver and its scratch
  logic         solver_mat_req;
  logic         solver_mat_write;
  logic [7:0]   solver_mat_addr;
  logic [127:0] solver_mat_wdata;
  logic         solver_mat_grant;
  logic         scratch_read_enable;
  logic [5:0]   scratch_read_address;
  logic [63:0]  scratch_read_data;
  logic         scratch_write_enable;
  logic [5:0]   scratch_write_address;
  logic [63:0]  scratch_write_data;
  logic         est_valid;
  logic         est_ready;
  logic [255:0] est_data;

  ceq_solver u_solver (
    .clk                   (solver_clk),
    .rst_n                 (rst_n),
    .active                (solver_active),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_subcarrier        (job_subcarrier),
    .job_pass              (job_pass),
    .job_symbols           (job_symbols),
    .job_shift             (job_shift),
    .job_bits              (job_bits),
    .mat_req               (solver_mat_req),
    .mat_write             (solver_mat_write),
    .mat_addr              (solver_mat_addr),
    .mat_wdata             (solver_mat_wdata),
    .mat_grant             (solver_mat_grant),
    .mat_rdata             (mat_read_data),
    .scratch_read_enable   (scratch_read_enable),
    .scratch_read_address  (scratch_read_address),
    .scratch_read_data     (scratch_read_data),
    .scratch_write_enable  (scratch_write_enable),
    .scratch_write_address (scratch_write_address),
    .scratch_write_data    (scratch_write_data),
    .est_valid             (est_valid),
    .est_ready             (est_ready),
    .est_data              (est_data),
    .done_valid            (done_valid),
    .done_subcarrier       (done_subcarrier),
    .done_singular         (done_singular)
  );

  ceq_sram_64x64_2p u_scratch (
    .clk           (core_gclk),
    .test_enable   (scan_en),
    .read_enable   (scratch_read_enable && solver_enable),
    .read_address  (scratch_read_address),
    .read_data     (scratch_read_data),
    .write_enable  (scratch_write_enable && solver_enable),
    .write_address (scratch_write_address),
    .write_data    (scratch_write_data)
  );

  // Matrix store
  logic         mat_enable;
  logic         mat_write;
  logic [7:0]   mat_address;
  logic [127:0] mat_write_data;

  ceq_mat_arbiter u_mat_arbiter (
    .accum_req      (accum_mat_req),
    .accum_clock    (accum_enable),
    .accum_write    (accum_mat_write),
    .accum_addr     (accum_mat_addr),
    .accum_wdata    (accum_mat_wdata),
    .accum_grant    (accum_mat_grant),
    .ingest_req     (ingest_mat_req),
    .ingest_write   (ingest_mat_write),
    .ingest_addr    (ingest_mat_addr),
    .ingest_wdata   (ingest_mat_wdata),
    .ingest_grant   (ingest_mat_grant),
    .coef_req       (coef_mat_req),
    .coef_clock     (coef_enable),
    .coef_write     (coef_mat_write),
    .coef_addr      (coef_mat_addr),
    .coef_wdata     (coef_mat_wdata),
    .coef_grant     (coef_mat_grant),
    .solver_req     (solver_mat_req),
    .solver_clock   (solver_enable),
    .solver_write   (solver_mat_write),
    .solver_addr    (solver_mat_addr),
    .solver_wdata   (solver_mat_wdata),
    .solver_grant   (solver_mat_grant),
    .mat_enable     (mat_enable),
    .mat_write      (mat_write),
    .mat_address    (mat_address),
    .mat_write_data (mat_write_data)
  );

  ceq_sram_256x128 u_mat_store (
    .clk         (core_gclk),
    .test_enable (scan_en),
    .enable      (mat_enable),
    .write       (mat_write),
    .address     (mat_address),
    .write_data  (mat_write_data),
    .read_data   (mat_read_data)
  );

  // Decision store and its buffers
  logic [LANES-1:0][3:0] change_flags;
  logic [1:0]            dec_enable;
  logic [1:0]            dec_write;
  logic [1:0][7:0]       dec_address;
  logic [1:0][127:0]     dec_write_data;
  logic [1:0][127:0]     dec_read_data;

  ceq_decision_store u_decision_store (
    .clk               (store_clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .running           (running),
    .fetch_descriptors (descriptors),
    .lane_descriptor   (lane_descriptor),
    .lane_decision     (lane_decision),
    .buffer_enable     (dec_enable),
    .buffer_write      (dec_write),
    .buffer_address    (dec_address),
    .buffer_write_data (dec_write_data),
    .buffer_read_data  (dec_read_data),
    .change_flags      (change_flags),
    .compare_pass      (compare_pass),
    .compare_changes   (compare_changes),
    .pass_done         (pass_done),
    .pass_done_pass    (pass_done_pass),
    .pass_done_changes (pass_done_changes),
    .active            (store_active)
  );

  ceq_sram_256x128 u_dec_buf [1:0] (
    .clk         (core_gclk),
    .test_enable (scan_en),
    .enable      (dec_enable & {2{store_enable}}),
    .write       (dec_write),
    .address     (dec_address),
    .write_data  (dec_write_data),
    .read_data   (dec_read_data)
  );

  // Result stage
  logic head_valid;
  logic est_taken_beat;

  ceq_result u_result (
    .clk             (core_gclk),
    .port_clk        (core_clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .running         (running),
    .stall           (stall),
    .lane_descriptor (lane_descriptor),
    .lane_x          (lane_x),
    .lane_decision   (lane_decision),
    .change_flags    (change_flags),
    .est_valid       (est_valid && solver_enable),
    .est_ready       (est_ready),
    .est_data        (est_data),
    .est_block       (est_block),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_data     (status_data),
    .status_last     (status_last),
    .m_res_tready    (m_res_tready),
    .head_valid      (head_valid),
    .m_res_tdata     (m_res_tdata),
    .m_res_tuser     (m_res_tuser),
    .m_res_tlast     (m_res_tlast),
    .final_taken     (final_taken),
    .busy            (result_busy)
  );

  assign est_taken_beat = est_valid && est_ready && solver_enable;
  assign est_taken = est_taken_beat;
  assign m_res_tvalid = head_valid && core_rst_n;

  // The core's copy of STOP is taken behind the root clock gate, which stays open while a transfer is under way.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (config_valid && !$past(config_valid)) |-> $past(root_enable));

endmodule
