diff -ruN a/rtl/ceq_cdc_config.sv b/rtl/ceq_cdc_config.sv
--- a/rtl/ceq_cdc_config.sv	2026-12-26 09:18:41.410394802 +0000
+++ b/rtl/ceq_cdc_config.sv	2026-12-26 09:18:41.596926352 +0000
@@ -6,11 +6,14 @@
   input  logic    ring_clk,
   input  logic    ring_rst_n,
   input  config_t live_config,
+  input  logic    live_stop,
   input  logic    core_clk,
+  input  logic    core_gated_clk,
   input  logic    core_rst_n,
   input  logic    request,
   output logic    config_valid,
-  output config_t group_config
+  output config_t group_config,
+  output logic    group_stop
 );
 
   logic    transfer_request;
@@ -66,6 +69,15 @@
     end
   end
 
+  // The STOP bit travels beside the snapshot, taken at the same edge and likewise without a reset
+  logic snapshot_stop;
+
+  always_ff @(posedge ring_clk) begin
+    if (request_ring && !acknowledge) begin
+      snapshot_stop <= live_stop;
+    end
+  end
+
   // Core side: raise the request, capture on acknowledge.
   // A request is a one-cycle pulse and clears config_valid. One that arrives during a transfer starts another after it.
   ceq_sync u_acknowledge_sync (
@@ -116,4 +128,15 @@
     end
   end
 
+  // The core's copy of the STOP bit is clocked behind the root clock gate, where the crossing's spare cells of
+  // release 1.3 hang. The copy that a group uses is the one taken when config_valid rises, and the root gate is
+  // open then (asserted in ceq_engine).
+  always_ff @(posedge core_gated_clk) begin
+    if (!core_rst_n) begin
+      group_stop <= 1'b0;
+    end else if (finish) begin
+      group_stop <= snapshot_stop;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/ceq_ctrl.sv b/rtl/ceq_ctrl.sv
--- a/rtl/ceq_ctrl.sv	2026-12-26 09:18:41.410635041 +0000
+++ b/rtl/ceq_ctrl.sv	2026-12-26 09:49:27.231700558 +0000
@@ -16,6 +16,7 @@
   // Configuration copy
   input  logic                              config_valid,
   input  config_t                           group_config,
+  input  logic                              stop_enable,
 
   // Rounds
   output logic [3:0]                        cycle,
@@ -190,18 +191,37 @@
   logic [3:0]      compared_passes;
   logic            last_pass_final;
   logic            changes_over_threshold;
+  logic [12:0]     stop_threshold;
 
   // The running count changes only in cycle 8 of a round, so the comparison is registered ahead of the test in cycle 15.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       changes_over_threshold <= 1'b0;
     end else begin
-      changes_over_threshold <= (compare_changes > change_threshold);
+      changes_over_threshold <= (compare_changes > stop_threshold);
     end
   end
 
-  assign changed_seen = (issue_pass == 4'd1) || ((compare_pass == issue_pass) && changes_over_threshold);
-  assign last_pass_final = (last_pass >= pass_limit) || ((last_pass >= 4'd2) && (changes[last_pass[2:0] - 3'd1] <= change_threshold));
+  // No-progress stop (register map version 3): the change count of the last compared pass, and whether that pass
+  // changed at least as many decisions as the pass before it. Both are taken once, when a pass has been compared.
+  logic [12:0]     previous_changes;
+  logic            no_progress;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      previous_changes <= '0;
+      no_progress <= 1'b0;
+    end else if (pass_done) begin
+      previous_changes <= pass_done_changes;
+      no_progress <= (pass_done_changes >= previous_changes);
+    end
+  end
+
+  // With the rule enabled, no pass after the first goes on before it has been compared, and a pass without
+  // progress ends the group through the threshold tests, since the threshold then admits every count.
+  assign stop_threshold = (stop_enable && no_progress) ? '1 : change_threshold;
+  assign changed_seen = (issue_pass == 4'd1) || (!stop_enable && (compare_pass == issue_pass) && changes_over_threshold);
+  assign last_pass_final = (last_pass >= pass_limit) || ((last_pass >= 4'd2) && (changes[last_pass[2:0] - 3'd1] <= stop_threshold));
 
   // Step the rounds and passes
   always_ff @(posedge clk) begin
@@ -361,7 +381,7 @@
                    && (done_count >= status_subcarriers)
                    && (estimate_count >= status_subcarriers);
   assign status_changes = changes[status_pass[2:0] - 3'd1];
-  assign status_final = (mode == DISCARD) || (status_pass >= pass_limit) || ((status_pass >= 4'd2) && (status_changes <= change_threshold));
+  assign status_final = (mode == DISCARD) || (status_pass >= pass_limit) || ((status_pass >= 4'd2) && (status_changes <= stop_threshold));
   assign status_valid = status_due || (mode == DISCARD);
   assign status_last = status_final;
   assign status_taken = status_valid && status_ready;
@@ -455,6 +475,10 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(done_valid && done_subcarrier != done_count[3:0]));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(status_due && done_count >= status_subcarriers + 8'd16));
 
+  // With the rule enabled, a status beat of pass 2 or later is offered while that pass is the last compared one,
+  // so the flag that its final bit reads belongs to it.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (stop_enable && status_due && mode == RUN && status_pass >= 4'd2) |-> (compared_passes == status_pass));
+
   // The issue test reads a comparison registered one cycle earlier, so the running count must hold into it.
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_edge |-> ($stable(compare_changes) && $stable(compare_pass)));
 
diff -ruN a/rtl/ceq_engine.sv b/rtl/ceq_engine.sv
--- a/rtl/ceq_engine.sv	2026-12-26 09:18:41.410765355 +0000
+++ b/rtl/ceq_engine.sv	2026-12-26 09:18:46.695570934 +0000
@@ -195,6 +195,8 @@
   // Register ring and crossings
   config_t live_config;
   config_t group_config;
+  logic    live_stop;
+  logic    group_stop;
   logic    config_request;
   logic    config_valid;
   status_t core_status;
@@ -211,6 +213,7 @@
     .ring_out_valid   (ring_out_valid),
     .ring_out_data    (ring_out_data),
     .live_config      (live_config),
+    .live_stop        (live_stop),
     .status_update    (status_update),
     .status           (ring_status)
   );
@@ -219,11 +222,14 @@
     .ring_clk     (ring_clk),
     .ring_rst_n   (ring_sync_rst_n),
     .live_config  (live_config),
+    .live_stop    (live_stop),
     .core_clk     (core_clk),
+    .core_gated_clk (core_gclk),
     .core_rst_n   (rst_n),
     .request      (config_request && ingest_enable),
     .config_valid (config_valid),
-    .group_config (group_config)
+    .group_config (group_config),
+    .group_stop   (group_stop)
   );
 
   ceq_cdc_status u_cdc_status (
@@ -322,6 +328,7 @@
     .group_end            (group_end),
     .config_valid         (config_valid),
     .group_config         (group_config),
+    .stop_enable          (group_stop),
     .cycle                (cycle),
     .running              (running),
     .descriptors          (descriptors),
@@ -648,4 +655,8 @@
   assign est_taken = est_taken_beat;
   assign m_res_tvalid = head_valid && core_rst_n;
 
+  // The core's copy of STOP is taken behind the root clock gate: the transfer that makes the configuration valid
+  // completes while the gate is open.
+  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (config_valid && !$past(config_valid)) |-> $past(root_enable));
+
 endmodule
diff -ruN a/rtl/ceq_ring_node.sv b/rtl/ceq_ring_node.sv
--- a/rtl/ceq_ring_node.sv	2026-12-26 09:18:41.411452482 +0000
+++ b/rtl/ceq_ring_node.sv	2026-12-26 09:18:41.595713771 +0000
@@ -11,6 +11,7 @@
   output logic                  ring_out_valid,
   output logic [RING_WIDTH-1:0] ring_out_data,
   output config_t               live_config,
+  output logic                  live_stop,
   input  logic                  status_update,
   input  status_t               status
 );
@@ -18,10 +19,11 @@
   localparam logic [7:0] ADDRESS_INFO = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
+  localparam logic [7:0] ADDRESS_STOP = 8'h03;
   localparam logic [7:0] ADDRESS_STREAM = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_CHANGES = 8'h10;
-  localparam logic [7:0] MAP_VERSION = 8'h02;
+  localparam logic [7:0] MAP_VERSION = 8'h03;
   localparam logic [31:0] INFO_VALUE = {8'h00, MAP_VERSION, 8'h00, 8'(LANES)};
 
   // Frame fields
@@ -65,6 +67,20 @@
   logic [31:0]      status_word_next;
   logic [7:0][12:0] changes_next;
 
+  // STOP (register map version 3) is kept apart from the other registers, so that none of their names or bits moves
+  logic             stop;
+  logic             stop_next;
+
+  assign stop_next = (register_write && frame_address == ADDRESS_STOP) ? ring_in_data[0] : stop;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stop <= 1'b0;
+    end else begin
+      stop <= stop_next;
+    end
+  end
+
   // Apply ring writes and status updates
   always_comb begin
     pass_limit_next = pass_limit;
@@ -130,6 +146,9 @@
     if (frame_address == ADDRESS_THRESHOLD) begin
       read_value[12:0] = change_threshold_next;
     end
+    if (frame_address == ADDRESS_STOP) begin
+      read_value[0] = stop_next;
+    end
     for (int s = 0; s < STREAMS; s++) begin
       if (frame_address == ADDRESS_STREAM + 8'(s)) begin
         read_value[2:0] = axis_bits_next[s];
@@ -181,5 +200,6 @@
   assign live_config.pass_limit = pass_limit;
   assign live_config.axis_bits = axis_bits;
   assign live_config.slicer_shift = slicer_shift;
+  assign live_stop = stop;
 
 endmodule
