diff -ruN a/model/ceq_model.sv b/model/ceq_model.sv
--- a/model/ceq_model.sv
+++ b/model/ceq_model.sv
@@ -422,6 +422,7 @@
     // ring registers
     protected int lane_count;
     protected logic [31:0] control_value;
+    protected logic [31:0] threshold_value;
     protected logic [31:0] stream_value[4];
     protected logic [31:0] status_value;
     protected logic [31:0] changes_value[8];
@@ -445,12 +446,14 @@
 
     // configuration copy of the group
     protected int group_pass_limit;
+    protected int group_change_threshold;
     protected int group_axis_bits[4];
     protected int group_slicer_shift[4];
 
     function new(int lanes);
       lane_count = lanes;
       control_value = 32'h0000_0008;
+      threshold_value = '0;
       foreach (stream_value[s]) stream_value[s] = 32'h0000_0001;
       status_value = '0;
       foreach (changes_value[p]) changes_value[p] = '0;
@@ -466,8 +469,9 @@
 
     // Registers
 
-    function void configure(int pass_limit, int axis_bits[4], int slicer_shift[4]);
+    function void configure(int pass_limit, int axis_bits[4], int slicer_shift[4], int change_threshold = 0);
       write_register('h01, 32'(pass_limit));
+      write_register('h02, 32'(change_threshold));
       write_register('h04, (32'(slicer_shift[0]) << 8) | 32'(axis_bits[0]));
       write_register('h05, (32'(slicer_shift[1]) << 8) | 32'(axis_bits[1]));
       write_register('h06, (32'(slicer_shift[2]) << 8) | 32'(axis_bits[2]));
@@ -479,15 +483,19 @@
     function void write_register(int address, logic [31:0] value);
       if (address == 'h01)
         control_value = value & 32'h0000_000F;
+      else if (address == 'h02)
+        threshold_value = value & 32'h0000_1FFF;
       else if (address >= 'h04 && address <= 'h07)
         stream_value[address - 'h04] = value & 32'h0000_0F07;
     endfunction
 
     function logic [31:0] read_register(int address);
       if (address == 'h00)
-        return 32'h0001_0000 | 32'(lane_count & 'hFF);
+        return 32'h0002_0000 | 32'(lane_count & 'hFF);
       if (address == 'h01)
         return control_value;
+      if (address == 'h02)
+        return threshold_value;
       if (address >= 'h04 && address <= 'h07)
         return stream_value[address - 'h04];
       if (address == 'h08)
@@ -585,6 +593,7 @@
       // copy the configuration
       value = int'(control_value[3:0]);
       group_pass_limit = value == 0 ? 1 : (value > 8 ? 8 : value);
+      group_change_threshold = int'(threshold_value[12:0]);
       for (int s = 0; s < 4; s++) begin
         value = int'(stream_value[s][2:0]);
         group_axis_bits[s] = value == 0 ? 1 : (value == 7 ? 6 : value);
@@ -700,7 +709,7 @@
         // report the pass and apply the stop rule
         coef_i = next_coef_i;
         coef_q = next_coef_q;
-        final_pass = pass == group_pass_limit || (pass >= 2 && count == 0);
+        final_pass = pass == group_pass_limit || (pass >= 2 && count <= group_change_threshold);
         beat.kind = 2'd2;
         beat.data = status_data(pass, count, flags, final_pass, malformed, symbols);
         beat.last = final_pass;
diff -ruN a/rtl/ceq_cdc_config.sv b/rtl/ceq_cdc_config.sv
--- a/rtl/ceq_cdc_config.sv
+++ b/rtl/ceq_cdc_config.sv
@@ -22,6 +22,7 @@
 
   // Normalize the register values
   always_comb begin
+    normalized.change_threshold = live_config.change_threshold;
     normalized.pass_limit = live_config.pass_limit;
     if (live_config.pass_limit == 4'd0) begin
       normalized.pass_limit = 4'd1;
@@ -86,6 +87,7 @@
       request_pending <= 1'b0;
       transfer_request <= 1'b0;
       config_valid <= 1'b0;
+      group_config.change_threshold <= '0;
       group_config.pass_limit <= 4'd8;
       group_config.axis_bits <= {STREAMS{3'd1}};
       group_config.slicer_shift <= '0;
diff -ruN a/rtl/ceq_ctrl.sv b/rtl/ceq_ctrl.sv
--- a/rtl/ceq_ctrl.sv
+++ b/rtl/ceq_ctrl.sv
@@ -86,10 +86,12 @@
   logic [6:0] symbols;
   logic       malformed;
   logic [3:0] pass_limit;
+  logic [12:0] change_threshold;
 
   assign running = (mode == RUN);
   assign start = (mode == CONFIG) && config_valid;
   assign pass_limit = group_config.pass_limit;
+  assign change_threshold = group_config.change_threshold;
 
   // Round cycle
   logic round_edge;
@@ -187,9 +189,19 @@
   logic [7:0][12:0] changes;
   logic [3:0]      compared_passes;
   logic            last_pass_final;
+  logic            changes_over_threshold;
 
-  assign changed_seen = (issue_pass == 4'd1) || ((compare_pass == issue_pass) && (compare_changes != 13'd0));
-  assign last_pass_final = (last_pass >= pass_limit) || ((last_pass >= 4'd2) && (changes[last_pass[2:0] - 3'd1] == 13'd0));
+  // The running count changes only in cycle 8 of a round, so the comparison is registered ahead of the test in cycle 15.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      changes_over_threshold <= 1'b0;
+    end else begin
+      changes_over_threshold <= (compare_changes > change_threshold);
+    end
+  end
+
+  assign changed_seen = (issue_pass == 4'd1) || ((compare_pass == issue_pass) && changes_over_threshold);
+  assign last_pass_final = (last_pass >= pass_limit) || ((last_pass >= 4'd2) && (changes[last_pass[2:0] - 3'd1] <= change_threshold));
 
   // Step the rounds and passes
   always_ff @(posedge clk) begin
@@ -349,7 +361,7 @@
                    && (done_count >= status_subcarriers)
                    && (estimate_count >= status_subcarriers);
   assign status_changes = changes[status_pass[2:0] - 3'd1];
-  assign status_final = (mode == DISCARD) || (status_pass >= pass_limit) || ((status_pass >= 4'd2) && (status_changes == 13'd0));
+  assign status_final = (mode == DISCARD) || (status_pass >= pass_limit) || ((status_pass >= 4'd2) && (status_changes <= change_threshold));
   assign status_valid = status_due || (mode == DISCARD);
   assign status_last = status_final;
   assign status_taken = status_valid && status_ready;
@@ -443,4 +455,7 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(done_valid && done_subcarrier != done_count[3:0]));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(status_due && done_count >= status_subcarriers + 8'd16));
 
+  // The issue test reads a comparison registered one cycle earlier, so the running count must hold into it.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_edge |-> ($stable(compare_changes) && $stable(compare_pass)));
+
 endmodule
diff -ruN a/rtl/ceq_pkg.sv b/rtl/ceq_pkg.sv
--- a/rtl/ceq_pkg.sv
+++ b/rtl/ceq_pkg.sv
@@ -42,6 +42,7 @@
 
   // Configuration snapshot, as carried into the core
   typedef struct packed {
+    logic [12:0] change_threshold;
     logic [3:0] pass_limit;
     logic [3:0][3:0] slicer_shift;
     logic [3:0][2:0] axis_bits;
diff -ruN a/rtl/ceq_ring_node.sv b/rtl/ceq_ring_node.sv
--- a/rtl/ceq_ring_node.sv
+++ b/rtl/ceq_ring_node.sv
@@ -17,10 +17,11 @@
 
   localparam logic [7:0] ADDRESS_INFO = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
+  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
   localparam logic [7:0] ADDRESS_STREAM = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_CHANGES = 8'h10;
-  localparam logic [7:0] MAP_VERSION = 8'h01;
+  localparam logic [7:0] MAP_VERSION = 8'h02;
   localparam logic [31:0] INFO_VALUE = {8'h00, MAP_VERSION, 8'h00, 8'(LANES)};
 
   // Frame fields
@@ -29,6 +30,7 @@
   logic [3:0] frame_hops;
   logic [7:0] frame_address;
   logic [3:0] write_pass_limit;
+  logic [12:0] write_change_threshold;
   logic [2:0] write_axis_bits;
   logic [3:0] write_slicer_shift;
 
@@ -37,6 +39,7 @@
   assign frame_hops = ring_in_data[45:42];
   assign frame_address = ring_in_data[39:32];
   assign write_pass_limit = ring_in_data[3:0];
+  assign write_change_threshold = ring_in_data[12:0];
   assign write_axis_bits = ring_in_data[2:0];
   assign write_slicer_shift = ring_in_data[11:8];
 
@@ -49,12 +52,14 @@
 
   // Registers
   logic [3:0]       pass_limit;
+  logic [12:0]      change_threshold;
   logic [3:0][2:0]  axis_bits;
   logic [3:0][3:0]  slicer_shift;
   logic [31:0]      status_word;
   logic [7:0][12:0] changes;
 
   logic [3:0]       pass_limit_next;
+  logic [12:0]      change_threshold_next;
   logic [3:0][2:0]  axis_bits_next;
   logic [3:0][3:0]  slicer_shift_next;
   logic [31:0]      status_word_next;
@@ -63,6 +68,7 @@
   // Apply ring writes and status updates
   always_comb begin
     pass_limit_next = pass_limit;
+    change_threshold_next = change_threshold;
     axis_bits_next = axis_bits;
     slicer_shift_next = slicer_shift;
     status_word_next = status_word;
@@ -72,6 +78,10 @@
       pass_limit_next = write_pass_limit;
     end
 
+    if (register_write && frame_address == ADDRESS_THRESHOLD) begin
+      change_threshold_next = write_change_threshold;
+    end
+
     for (int s = 0; s < STREAMS; s++) begin
       if (register_write && frame_address == ADDRESS_STREAM + 8'(s)) begin
         axis_bits_next[s] = write_axis_bits;
@@ -88,6 +98,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pass_limit <= 4'd8;
+      change_threshold <= '0;
       for (int s = 0; s < STREAMS; s++) begin
         axis_bits[s] <= 3'd1;
         slicer_shift[s] <= 4'd0;
@@ -96,6 +107,7 @@
       changes <= '0;
     end else begin
       pass_limit <= pass_limit_next;
+      change_threshold <= change_threshold_next;
       axis_bits <= axis_bits_next;
       slicer_shift <= slicer_shift_next;
       status_word <= status_word_next;
@@ -115,6 +127,9 @@
     if (frame_address == ADDRESS_CONTROL) begin
       read_value[3:0] = pass_limit_next;
     end
+    if (frame_address == ADDRESS_THRESHOLD) begin
+      read_value[12:0] = change_threshold_next;
+    end
     for (int s = 0; s < STREAMS; s++) begin
       if (frame_address == ADDRESS_STREAM + 8'(s)) begin
         read_value[2:0] = axis_bits_next[s];
@@ -162,6 +177,7 @@
   assign ring_out_valid = ring_out_valid_q && ring_reset_raw_n;
 
   // Live configuration, unnormalized
+  assign live_config.change_threshold = change_threshold;
   assign live_config.pass_limit = pass_limit;
   assign live_config.axis_bits = axis_bits;
   assign live_config.slicer_shift = slicer_shift;
diff -ruN a/tb/ceq_tb.sv b/tb/ceq_tb.sv
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -202,6 +202,7 @@
   int ring_edges_after_release = 0;
   int ring_resets_seen = 0;
   logic [31:0] control_register = 32'h0000_0008;
+  logic [31:0] threshold_register = '0;
   logic [31:0] stream_registers[4] = '{default: 32'h0000_0001};
   logic [31:0] committed_status = '0;
   logic [31:0] committed_changes[8] = '{default: '0};
@@ -229,6 +230,7 @@
   longint ring_frames_checked = 0;
   longint ring_frames_served = 0;
   longint ring_frames_dropped = 0;
+  longint status_reads_checked = 0;
 
   // Failure report
   function automatic void fail(string message);
@@ -351,7 +353,7 @@
           if (pass != 0 || changes != 0 || !data[34] || !final_pass) text = {text, "a discarded group needs pass 0, no changes, malformed and final; "};
         end else begin
           if (pass != g.status_count + 1) text = {text, $sformatf("status beat %0d carries pass %0d; ", g.status_count, pass)};
-          if (final_pass != (pass == e.config_used.pass_limit || (pass >= 2 && changes == 0))) begin
+          if (final_pass != (pass == e.config_used.pass_limit || (pass >= 2 && changes <= e.config_used.change_threshold))) begin
             text = {text, "final flag breaks the stop rule; "};
           end
           if (g.stimulus.expect_symbols >= 0 && int'(data[41:35]) != g.stimulus.expect_symbols) begin
@@ -846,8 +848,9 @@
 
   // Ring register model of the interface
   function automatic logic [31:0] register_value(int address);
-    if (address == 0) return 32'h0001_0000 | 32'(LANES);
+    if (address == 0) return 32'h0002_0000 | 32'(LANES);
     if (address == 1) return control_register;
+    if (address == 2) return threshold_register;
     if (address >= 4 && address <= 7) return stream_registers[address - 4];
     if (address == 8) return committed_status;
     if (address >= 16 && address <= 23) return committed_changes[address - 16];
@@ -856,6 +859,7 @@
 
   function automatic void register_write(int address, logic [31:0] value);
     if (address == 1) control_register = {28'b0, value[3:0]};
+    if (address == 2) threshold_register = {19'b0, value[12:0]};
     if (address >= 4 && address <= 7) stream_registers[address - 4] = {20'b0, value[11:8], 5'b0, value[2:0]};
   endfunction
 
@@ -913,6 +917,7 @@
   // Ring reset seen: registers back to their reset values
   function automatic void ring_reset_seen();
     control_register = 32'h0000_0008;
+    threshold_register = '0;
     for (int s = 0; s < 4; s++) stream_registers[s] = 32'h0000_0001;
     committed_status = '0;
     committed_groups_valid = 1;
@@ -958,7 +963,7 @@
       request.frame = {1'b1, 47'(timing_random.next())};
     end else begin
       // Writes to addresses that hold no writable register
-      int targets[6] = '{0, 2, 3, 8, 16, 23};
+      int targets[6] = '{0, 3, 8, 9, 16, 23};
       address = timing_random.chance(50) ? targets[timing_random.range(0, 5)] : timing_random.range(24, 255);
       request.frame = make_frame(0, 1, 0, address, 32'(timing_random.next()));
     end
@@ -1005,6 +1010,7 @@
             problem = "served frame has the wrong header";
           end else if (address == 8 || (address >= 16 && address <= 23)) begin
             problem = check_status_read(address, ring_out_data[31:0]);
+            if (problem == "") status_reads_checked++;
           end else if (ring_out_data[31:0] !== ring_expect_frame[31:0]) begin
             problem = "served frame carries the wrong register value";
           end
@@ -1113,7 +1119,7 @@
   endtask
 
   function automatic group_config_t current_config();
-    return decode_config(control_register, stream_registers);
+    return decode_config(control_register, threshold_register, stream_registers);
   endfunction
 
   // Write the registers that differ and wait until the node has served them
@@ -1125,13 +1131,14 @@
     // Repeat writes that the node dropped while it left reset
     for (int attempt = 0; attempt < 4 && !done; attempt++) begin
       if (control_register != control) ring_write(1, control);
+      if (threshold_register != threshold_image(c.change_threshold)) ring_write(2, threshold_image(c.change_threshold));
       for (int s = 0; s < 4; s++) begin
         logic [31:0] image;
         image = stream_image(c.axis_bits[s], c.slicer_shift[s]);
         if (stream_registers[s] != image) ring_write(4 + s, image);
       end
       ring_wait_idle();
-      done = (control_register == control);
+      done = (control_register == control) && (threshold_register == threshold_image(c.change_threshold));
       for (int s = 0; s < 4; s++) if (stream_registers[s] != stream_image(c.axis_bits[s], c.slicer_shift[s])) done = 0;
     end
     if (!done) fail("the ring node did not take the configuration writes");
@@ -1160,7 +1167,7 @@
     e.alternatives.push_back(run_model(model, g, c));
     if (or_reset_config) begin
       group_config_t reset_config;
-      reset_config = decode_config(32'h8, '{default: 32'h1});
+      reset_config = decode_config(32'h8, '0, '{default: 32'h1});
       if (!same_config(reset_config, c)) e.alternatives.push_back(run_model(model, g, reset_config));
     end
     send_queue.push_back(e);
@@ -1217,9 +1224,10 @@
     return shape;
   endfunction
 
-  function automatic group_config_t config_for(group_shape shape, int pass_limit);
+  function automatic group_config_t config_for(group_shape shape, int pass_limit, int change_threshold = 0);
     group_config_t c;
     c.pass_limit = pass_limit;
+    c.change_threshold = change_threshold;
     c.axis_bits = shape.axis_bits;
     c.slicer_shift = shape.slicer_shift;
     return c;
@@ -1538,7 +1546,7 @@
     queue_group(shape, 2, "ring at full rate");
     wait_drained();
     ring_traffic_percent = 30;
-    for (int address = 0; address < 256; address += 7) ring_write(address == 1 || (address >= 4 && address <= 7) ? 2 : address, 32'hFFFF_FFFF);
+    for (int address = 0; address < 256; address += 7) ring_write(address == 1 || (address >= 4 && address <= 7) ? 3 : address, 32'hFFFF_FFFF);
     for (int address = 0; address < 256; address += 5) ring_read(address);
     ring_wait_idle();
   endtask
@@ -1739,6 +1747,273 @@
     end
   endtask
 
+  // Change threshold runs
+
+  // Queue a built group under a configuration written through the ring
+  task automatic send_with_config(group_stimulus g, group_config_t c, int expect_passes);
+    g.expect_passes = expect_passes;
+    wait_config_safe();
+    set_config(c);
+    send_group(g);
+  endtask
+
+  // Changes that a pass makes before its last four rounds, which the issue test of its last round has counted
+  function automatic int early_changes(expected_set e, int pass);
+    int count;
+    int first;
+    count = 0;
+    first = (pass - 1) * 16 * e.symbols;
+    for (int i = first; i < first + 16 * e.symbols - 4 * LANES && i < e.vector_beats.size(); i++) begin
+      count += $countones(e.vector_beats[i].data[179:176]);
+    end
+    return count;
+  endfunction
+
+  function automatic string counts_text(expected_set e);
+    string text;
+    text = "";
+    for (int p = 1; p <= e.passes; p++) text = {text, $sformatf(" %0d", e.changes[p - 1])};
+    return text;
+  endfunction
+
+  // Wait for the group's end and for the reads of STATUS and CHANGES that follow it
+  task automatic wait_group_read_back(string label);
+    longint reads_before;
+    reads_before = status_reads_checked;
+    wait_drained();
+    wait_registers_checked();
+    if (status_reads_checked - reads_before < 9) begin
+      fail($sformatf("%s: %0d reads of STATUS and CHANGES checked after the group, not 9", label, status_reads_checked - reads_before));
+    end
+    $display("[%0d] %s: STATUS and CHANGES read back and match the model", core_cycle, label);
+  endtask
+
+  // Thresholds that end groups after each pass from 2 to the pass limit, each found from the model's counts at T = 0
+  task automatic test_threshold_passes();
+    int bits[4] = '{4, 4, 4, 4};
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    ring_traffic_percent = 5;
+    for (int target = 2; target <= 8; target++) begin
+      group_shape shape;
+      group_stimulus g;
+      expected_set trial;
+      int threshold;
+      threshold = -1;
+      for (int attempt = 0; attempt < 300 && threshold < 0; attempt++) begin
+        int lowest;
+        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
+        g = builder.build(shape, $sformatf("threshold ends pass %0d", target));
+        trial = run_model(model, g, config_for(shape, 8));
+        lowest = 8192;
+        for (int p = 2; p < target; p++) if (trial.changes[p - 1] < lowest) lowest = trial.changes[p - 1];
+        if (trial.passes < target || lowest <= 1) continue;
+        if (target == 8) begin
+          threshold = stimulus_random.range(0, lowest - 1);
+        end else if (trial.changes[target - 1] > 0 && trial.changes[target - 1] < lowest) begin
+          threshold = stimulus_random.range(trial.changes[target - 1], lowest - 1 < 2 * trial.changes[target - 1] ? lowest - 1 : 2 * trial.changes[target - 1]);
+        end
+      end
+      if (threshold < 0) fail($sformatf("no group found that a threshold ends after pass %0d", target));
+      $display("[%0d] pass %0d: changes at T = 0%s, threshold %0d", core_cycle, target, counts_text(trial), threshold);
+      g.label = $sformatf("threshold %0d ends pass %0d", threshold, target);
+      send_with_config(g, config_for(shape, 8, threshold), target);
+      wait_group_read_back(g.label);
+    end
+  endtask
+
+  // Thresholds of 4,096 and more end every group after pass 2, and never after pass 1
+  task automatic test_threshold_high();
+    int bits[4] = '{3, 4, 2, 4};
+    int thresholds[2] = '{4096, 8191};
+    int sizes[2] = '{64, 16};
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    ring_traffic_percent = 5;
+    foreach (thresholds[i]) begin
+      foreach (sizes[j]) begin
+        group_shape shape;
+        group_stimulus g;
+        expected_set trial;
+        int attempt;
+        attempt = 0;
+        do begin
+          shape = shape_for(sizes[j], bits, 0.25, 0.5);
+          g = builder.build(shape, $sformatf("threshold %0d, N=%0d", thresholds[i], sizes[j]));
+          trial = run_model(model, g, config_for(shape, 8));
+          attempt++;
+        end while (trial.passes < 3 && attempt < 50);
+        if (trial.passes < 3) fail("no group found that runs past pass 2 at T = 0");
+        $display("[%0d] %s: changes at T = 0%s", core_cycle, g.label, counts_text(trial));
+
+        // Write all ones for the largest threshold, so that bits 31:13 are seen to read 0
+        if (thresholds[i] == 8191) begin
+          wait_config_safe();
+          ring_write(2, 32'hFFFF_FFFF);
+          ring_read(2);
+          ring_wait_idle();
+        end
+        send_with_config(g, config_for(shape, 8, thresholds[i]), 2);
+        wait_group_read_back(g.label);
+      end
+    end
+
+    // The pass limit still ends a group after pass 1
+    begin
+      group_shape shape;
+      group_stimulus g;
+      shape = shape_for(16, bits, 0.25, 0.5);
+      g = builder.build(shape, "threshold 8191, limit 1");
+      send_with_config(g, config_for(shape, 1, 8191), 1);
+      wait_group_read_back(g.label);
+    end
+  endtask
+
+  // Build a group of the shape that runs at least the given passes at T = 0
+  task automatic long_group(group_shape shape, string label, int passes, output group_stimulus g, output expected_set trial);
+    int attempt;
+    attempt = 0;
+    do begin
+      g = builder.build(shape, label);
+      trial = run_model(model, g, config_for(shape, 8));
+      attempt++;
+    end while (trial.passes < passes && attempt < 50);
+    if (trial.passes < passes) fail($sformatf("no group found that runs %0d passes at T = 0", passes));
+    $display("[%0d] %s: changes at T = 0%s", core_cycle, label, counts_text(trial));
+  endtask
+
+  // A threshold written during a group takes effect at the next group only
+  task automatic test_threshold_written();
+    int bits[4] = '{4, 4, 4, 4};
+    group_shape shape;
+    group_stimulus first;
+    group_stimulus second;
+    group_stimulus third;
+    group_expectation running_group;
+    expected_set trial;
+    ready_mode = READY_RANDOM;
+    ready_percent = 75;
+    ring_traffic_percent = 10;
+    shape = shape_for(64, bits, 0.25, 0.5);
+
+    // First group at T = 0
+    long_group(shape, "T = 0, 8191 written during it", 3, first, trial);
+    send_with_config(first, config_for(shape, 8), trial.passes);
+    running_group = send_queue[send_queue.size() - 1];
+    wait_config_safe();
+    ring_write(2, 32'h5A5A_FFFF);
+    ring_read(2);
+    ring_wait_idle();
+    if (running_group.finished) fail("the first group ended before the threshold write");
+    $display("[%0d] THRESHOLD written to 8191 during group %0d", core_cycle, first.id);
+
+    // Second group at 8191, with 0 written back during it
+    long_group(shape, "T = 8191, 0 written during it", 3, second, trial);
+    second.expect_passes = 2;
+    send_group(second);
+    running_group = send_queue[send_queue.size() - 1];
+    wait_config_safe();
+    ring_write(2, 32'hFFFF_E000);
+    ring_read(2);
+    ring_wait_idle();
+    if (running_group.finished) fail("the second group ended before the threshold write");
+    $display("[%0d] THRESHOLD written to 0 during group %0d", core_cycle, second.id);
+
+    // Third group back at T = 0
+    long_group(shape, "T = 0 again", 3, third, trial);
+    send_with_config(third, config_for(shape, 8), trial.passes);
+    wait_group_read_back("threshold written during groups");
+  endtask
+
+  // The ring reset alone in mid-group: the group keeps its copy of T, and the next group sees T = 0
+  task automatic test_threshold_reset();
+    int bits[4] = '{4, 4, 4, 4};
+    group_shape shape;
+    group_stimulus g;
+    expected_set trial;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    ring_traffic_percent = 20;
+    shape = shape_for(64, bits, 0.25, 0.5);
+    long_group(shape, "T = 4096, ring reset in mid-group", 3, g, trial);
+    send_with_config(g, config_for(shape, 8, 4096), 2);
+    while (expected_groups.size() == 0 || expected_groups[0].vector_count < 300) @(posedge core_clk);
+    $display("[%0d] ring reset after %0d vector beats of group %0d", core_cycle, expected_groups[0].vector_count, g.id);
+    reset_pulse(0, 1);
+    ring_read(2);
+    ring_wait_idle();
+    wait_group_read_back(g.label);
+
+    // The next group runs at the reset value
+    long_group(shape, "after the ring reset", 3, g, trial);
+    send_with_config(g, config_for(shape, 8), trial.passes);
+    wait_group_read_back(g.label);
+  endtask
+
+  // All ones written to CONTROL leave T at 0, so groups still run to a pass without change
+  task automatic test_control_ones();
+    int bits[4] = '{4, 4, 4, 4};
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    ring_traffic_percent = 5;
+    for (int i = 0; i < 3; i++) begin
+      group_shape shape;
+      group_stimulus g;
+      expected_set trial;
+      int attempt;
+      // A group that ends before the limit at T = 0 has ended by a pass without change
+      attempt = 0;
+      do begin
+        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
+        g = builder.build(shape, $sformatf("CONTROL all ones %0d", i));
+        trial = run_model(model, g, config_for(shape, 8));
+        attempt++;
+      end while ((trial.passes < 3 || trial.passes == 8) && attempt < 100);
+      if (trial.passes < 3 || trial.passes == 8) fail("no group found that ends by no change between passes 3 and 7");
+      $display("[%0d] %s: changes%s", core_cycle, g.label, counts_text(trial));
+      g.expect_passes = trial.passes;
+      wait_config_safe();
+      set_config(config_for(shape, 8));
+      ring_write(1, 32'hFFFF_FFFF);
+      ring_read(1);
+      ring_read(2);
+      ring_wait_idle();
+      send_group(g);
+      wait_group_read_back(g.label);
+    end
+  endtask
+
+  // A group whose next pass release 1.1 would issue, with changes counted before the last round but no more than T
+  task automatic test_threshold_issue();
+    int bits[4] = '{4, 4, 4, 4};
+    ready_mode = READY_RANDOM;
+    ready_percent = 75;
+    ring_traffic_percent = 5;
+    for (int target = 2; target <= 4; target++) begin
+      group_shape shape;
+      group_stimulus g;
+      expected_set trial;
+      int threshold;
+      threshold = -1;
+      for (int attempt = 0; attempt < 300 && threshold < 0; attempt++) begin
+        int lowest;
+        shape = shape_for(16, bits, 0.1 + 0.3 * stimulus_random.uniform(), 0.6);
+        g = builder.build(shape, "");
+        trial = run_model(model, g, config_for(shape, 8));
+        lowest = 8192;
+        for (int p = 2; p < target; p++) if (trial.changes[p - 1] < lowest) lowest = trial.changes[p - 1];
+        if (trial.passes > target && early_changes(trial, target) > 0 && trial.changes[target - 1] < lowest) begin
+          threshold = trial.changes[target - 1];
+        end
+      end
+      if (threshold < 0) fail($sformatf("no group found with changes in pass %0d before its last rounds", target));
+      g.label = $sformatf("threshold %0d, pass %0d changes %0d before its last rounds", threshold, target, early_changes(trial, target));
+      $display("[%0d] %s: changes at T = 0%s", core_cycle, g.label, counts_text(trial));
+      send_with_config(g, config_for(shape, 8, threshold), target);
+      wait_group_read_back(g.label);
+    end
+  endtask
+
   // Main program
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
@@ -1769,6 +2044,12 @@
       "idle_wake": test_idle_wake();
       "singular": test_singular();
       "random": test_random();
+      "threshold_passes": test_threshold_passes();
+      "threshold_high": test_threshold_high();
+      "threshold_written": test_threshold_written();
+      "threshold_reset": test_threshold_reset();
+      "control_ones": test_control_ones();
+      "threshold_issue": test_threshold_issue();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/ceq_tb_pkg.sv b/tb/ceq_tb_pkg.sv
--- a/tb/ceq_tb_pkg.sv
+++ b/tb/ceq_tb_pkg.sv
@@ -10,6 +10,7 @@
   // Configuration of one group, as the core applies it
   typedef struct {
     int pass_limit;
+    int change_threshold;
     int axis_bits[4];
     int slicer_shift[4];
   } group_config_t;
@@ -19,16 +20,21 @@
     return 32'(pass_limit & 15);
   endfunction
 
+  function automatic logic [31:0] threshold_image(int change_threshold);
+    return 32'(change_threshold & 8191);
+  endfunction
+
   function automatic logic [31:0] stream_image(int axis_bits, int slicer_shift);
     return 32'((axis_bits & 7) | ((slicer_shift & 15) << 8));
   endfunction
 
   // Decode raw register values the way the interface defines them
-  function automatic group_config_t decode_config(logic [31:0] control, logic [31:0] stream[4]);
+  function automatic group_config_t decode_config(logic [31:0] control, logic [31:0] threshold, logic [31:0] stream[4]);
     group_config_t result;
     int value;
     value = int'(control[3:0]);
     result.pass_limit = (value == 0) ? 1 : (value > 8 ? 8 : value);
+    result.change_threshold = int'(threshold[12:0]);
     for (int s = 0; s < 4; s++) begin
       value = int'(stream[s][2:0]);
       result.axis_bits[s] = (value == 0) ? 1 : (value == 7 ? 6 : value);
@@ -39,7 +45,7 @@
   endfunction
 
   function automatic bit same_config(group_config_t a, group_config_t b);
-    if (a.pass_limit != b.pass_limit) return 0;
+    if (a.pass_limit != b.pass_limit || a.change_threshold != b.change_threshold) return 0;
     for (int s = 0; s < 4; s++) begin
       if (a.axis_bits[s] != b.axis_bits[s] || a.slicer_shift[s] != b.slicer_shift[s]) return 0;
     end
@@ -47,7 +53,7 @@
   endfunction
 
   function automatic string config_text(group_config_t c);
-    return $sformatf("limit %0d, bits %0d/%0d/%0d/%0d, shift %0d/%0d/%0d/%0d", c.pass_limit,
+    return $sformatf("limit %0d, threshold %0d, bits %0d/%0d/%0d/%0d, shift %0d/%0d/%0d/%0d", c.pass_limit, c.change_threshold,
                      c.axis_bits[0], c.axis_bits[1], c.axis_bits[2], c.axis_bits[3],
                      c.slicer_shift[0], c.slicer_shift[1], c.slicer_shift[2], c.slicer_shift[3]);
   endfunction
@@ -653,7 +659,7 @@
     expected_set result;
     result = new();
     result.config_used = config_used;
-    model.configure(config_used.pass_limit, config_used.axis_bits, config_used.slicer_shift);
+    model.configure(config_used.pass_limit, config_used.axis_bits, config_used.slicer_shift, config_used.change_threshold);
     foreach (group.data[i]) model.add_beat(group.data[i], group.last[i]);
     model.run_group();
     foreach (model.vector_beats[i]) result.vector_beats.push_back(model.vector_beats[i]);
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -21,6 +21,12 @@
   "+test=idle_wake"
   "+test=singular"
   "+test=random +seed=7"
+  "+test=threshold_passes"
+  "+test=threshold_high"
+  "+test=threshold_written"
+  "+test=threshold_reset"
+  "+test=control_ones"
+  "+test=threshold_issue"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
diff -ruN a/tests/model/ceq_model_test.sv b/tests/model/ceq_model_test.sv
--- a/tests/model/ceq_model_test.sv
+++ b/tests/model/ceq_model_test.sv
@@ -643,7 +643,7 @@
   task automatic test_registers();
     logic [31:0] finished;
     $display("registers");
-    check(model.read_register('h00) == 32'h0001_0004, "INFO reads LANES 4 and version 1");
+    check(model.read_register('h00) == 32'h0002_0004, "INFO reads LANES 4 and version 2");
     model.write_register('h01, 32'hFFFF_FFF0);
     check(model.read_register('h01) == 32'h0000_0000, "CONTROL keeps only its pass limit field");
     model.write_register('h04, 32'h0000_0F07);
@@ -652,7 +652,10 @@
     model.write_register('h08, ~finished);
     check(model.read_register('h08) == finished, "STATUS ignores a write");
     model.write_register('h02, 32'hFFFF_FFFF);
-    check(model.read_register('h02) == 0, "an unused address reads 0");
+    check(model.read_register('h02) == 32'h0000_1FFF, "THRESHOLD keeps bits 12:0");
+    model.write_register('h02, 0);
+    model.write_register('h03, 32'hFFFF_FFFF);
+    check(model.read_register('h03) == 0, "an unused address reads 0");
 
     // pass limit 0 acts as 1
     finished = model.read_register('h08) >> 28;
diff -ruN a/tests/ring/ring_tb.sv b/tests/ring/ring_tb.sv
--- a/tests/ring/ring_tb.sv
+++ b/tests/ring/ring_tb.sv
@@ -101,6 +101,7 @@
 
   // Reference register values
   logic [3:0]       model_pass_limit;
+  logic [12:0]      model_change_threshold;
   logic [3:0][2:0]  model_axis_bits;
   logic [3:0][3:0]  model_slicer_shift;
   logic [31:0]      model_status_word;
@@ -109,6 +110,7 @@
 
   task automatic model_reset();
     model_pass_limit = 4'd8;
+    model_change_threshold = '0;
     model_axis_bits = {4{3'd1}};
     model_slicer_shift = '0;
     model_status_word = '0;
@@ -120,9 +122,11 @@
     logic [31:0] value;
     value = '0;
     if (address == 8'h00) begin
-      value = 32'h0001_0000 | 32'(LANES);
+      value = 32'h0002_0000 | 32'(LANES);
     end else if (address == 8'h01) begin
       value = {28'd0, model_pass_limit};
+    end else if (address == 8'h02) begin
+      value = {19'd0, model_change_threshold};
     end else if (address >= 8'h04 && address <= 8'h07) begin
       value = {20'd0, model_slicer_shift[address[1:0]], 5'd0, model_axis_bits[address[1:0]]};
     end else if (address == 8'h08) begin
@@ -136,6 +140,8 @@
   task automatic model_write(input logic [7:0] address, input logic [31:0] data);
     if (address == 8'h01) begin
       model_pass_limit = data[3:0];
+    end else if (address == 8'h02) begin
+      model_change_threshold = data[12:0];
     end else if (address >= 8'h04 && address <= 8'h07) begin
       model_axis_bits[address[1:0]] = data[2:0];
       model_slicer_shift[address[1:0]] = data[11:8];
@@ -145,6 +151,7 @@
   // Normalize as the register map defines
   function automatic config_t expected_config();
     config_t value;
+    value.change_threshold = model_change_threshold;
     value.pass_limit = (model_pass_limit == 0) ? 4'd1 : (model_pass_limit >= 9) ? 4'd8 : model_pass_limit;
     for (int s = 0; s < 4; s++) begin
       value.axis_bits[s] = (model_axis_bits[s] == 0) ? 3'd1 : (model_axis_bits[s] == 7) ? 3'd6 : model_axis_bits[s];
@@ -489,6 +496,7 @@
   task automatic write_distinct_config(input int seed_value);
     logic [31:0] after;
     ring_write(8'h01, 32'(1 + seed_value % 8), after);
+    ring_write(8'h02, 32'((seed_value * 1237 + 1) % 8192), after);
     for (int s = 0; s < 4; s++) begin
       ring_write(8'h04 + 8'(s), {20'd0, 4'((seed_value + s) % 15), 5'd0, 3'(1 + (seed_value + s) % 6)}, after);
     end
@@ -506,8 +514,9 @@
     logic [RING_WIDTH-1:0] frame;
     $display("phase registers: reset values, decode, response bit, hop count");
 
-    expect_read(8'h00, {8'h00, 8'h01, 8'h00, 8'(LANES)});
+    expect_read(8'h00, {8'h00, 8'h02, 8'h00, 8'(LANES)});
     expect_read(8'h01, 32'h0000_0008);
+    expect_read(8'h02, 32'h0000_0000);
     for (int s = 0; s < 4; s++) begin
       expect_read(8'h04 + 8'(s), 32'h0000_0001);
     end
@@ -519,10 +528,19 @@
     // Write every field and read it back the next cycle
     expect_write(8'h01, 32'hFFFF_FFFF, 32'h0000_000F);
     expect_read(8'h01, 32'h0000_000F);
+    expect_read(8'h02, 32'h0000_0000);
+    if (live_config.change_threshold !== 13'd0) begin
+      fail("a write of all ones to CONTROL changed the threshold");
+    end
+    expect_write(8'h02, 32'hFFFF_FFFF, 32'h0000_1FFF);
+    expect_read(8'h02, 32'h0000_1FFF);
+    expect_read(8'h01, 32'h0000_000F);
+    expect_write(8'h02, 32'hA5A5_E123, 32'h0000_0123);
+    expect_read(8'h02, 32'h0000_0123);
     expect_write(8'h05, 32'hFFFF_FFFF, 32'h0000_0F07);
     expect_read(8'h05, 32'h0000_0F07);
     expect_read(8'h04, 32'h0000_0001);
-    expect_write(8'h00, 32'h1234_5678, {8'h00, 8'h01, 8'h00, 8'(LANES)});
+    expect_write(8'h00, 32'h1234_5678, {8'h00, 8'h02, 8'h00, 8'(LANES)});
     expect_write(8'h08, 32'hFFFF_FFFF, 32'h0);
     expect_write(8'h10, 32'hFFFF_FFFF, 32'h0);
 
@@ -624,9 +642,10 @@
     expect_write(8'h05, 32'h0000_0E07, 32'h0000_0E07);
     expect_write(8'h06, 32'h0000_0000, 32'h0000_0000);
     expect_write(8'h07, 32'h0000_0106, 32'h0000_0106);
+    expect_write(8'h02, 32'hFFFF_F001, 32'h0000_1001);
     request_config();
     wait_config_valid("snapshot");
-    if (group_config !== {4'd1, 4'd1, 4'd0, 4'd14, 4'd14, 3'd6, 3'd1, 3'd6, 3'd1}) begin
+    if (group_config !== {13'h1001, 4'd1, 4'd1, 4'd0, 4'd14, 4'd14, 3'd6, 3'd1, 3'd6, 3'd1}) begin
       fail($sformatf("normalized snapshot %h", group_config));
     end
     expect_write(8'h01, 32'h0000_000C, 32'h0000_000C);
