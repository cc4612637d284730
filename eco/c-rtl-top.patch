diff --git a/rtl/top/qsch_ingress.sv b/rtl/top/qsch_ingress.sv
index 42ae007..07e2315 100644
--- a/rtl/top/qsch_ingress.sv
+++ b/rtl/top/qsch_ingress.sv
@@ -126,6 +126,7 @@ module qsch_ingress (
     qsch_update_port u_port (
       .clk            (clk),
       .reset_n        (reset_n),
+      .scan_en        (scan_en),
       .push           (pop && head_update && head_slice == 2'(s)),
       .push_queue     (head[41:32]),
       .push_length    (head[10:0]),
diff --git a/rtl/top/qsch_issue.sv b/rtl/top/qsch_issue.sv
index fc0d91c..193417a 100644
--- a/rtl/top/qsch_issue.sv
+++ b/rtl/top/qsch_issue.sv
@@ -1,6 +1,7 @@
 module qsch_issue (
   input  logic              clk,
   input  logic              reset_n,
+  input  logic              scan_en,
   input  logic              init_done,
   input  logic [15:0]       now,
   input  logic              counting,
@@ -79,6 +80,7 @@ module qsch_issue (
   logic [31:0]                     response_rdata;
   logic                            release_credit;
   logic [31:0]                     local_data;
+  logic                            cfg_clock;
 
   // copies of the slices' phase counters
   always_ff @(posedge clk) begin
@@ -157,11 +159,20 @@ module qsch_issue (
     if (pull_issue) begin
       pull_tenant <= pick_tenant;
     end
-    if (cfg_take && target_slice) begin
-      cfg_write <= hold_write;
-      cfg_address <= hold_address[15:0];
-      cfg_wdata <= hold_data;
-    end
+  end
+
+  // request fields, clocked only when a slice request is taken
+  clock_gate u_cfg_gate (
+    .clk         (clk),
+    .enable      (cfg_take && target_slice),
+    .test_enable (scan_en),
+    .gated_clk   (cfg_clock)
+  );
+
+  always_ff @(posedge cfg_clock) begin
+    cfg_write <= hold_write;
+    cfg_address <= hold_address[15:0];
+    cfg_wdata <= hold_data;
   end
 
   // slot history up to the response
diff --git a/rtl/top/qsch_meter.sv b/rtl/top/qsch_meter.sv
index 93577ab..906428a 100644
--- a/rtl/top/qsch_meter.sv
+++ b/rtl/top/qsch_meter.sv
@@ -1,6 +1,7 @@
 module qsch_meter (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_en,
   input  logic [15:0]         now,
   output logic                init_done,
   input  logic [2:0]          read_kind,
@@ -40,14 +41,22 @@ module qsch_meter (
   // initialization
   logic [8:0] init_count;
   logic       init_writing;
+  logic       init_clock;
 
   assign init_writing = !init_count[8];
 
-  always_ff @(posedge clk) begin
+  clock_gate u_init_gate (
+    .clk         (clk),
+    .enable      (!reset_n || !init_done),
+    .test_enable (scan_en),
+    .gated_clk   (init_clock)
+  );
+
+  always_ff @(posedge init_clock) begin
     if (!reset_n) begin
       init_count <= '0;
       init_done <= 1'b0;
-    end else if (!init_done) begin
+    end else begin
       init_count <= init_count + 9'd1;
       init_done <= init_count == 9'd259;
     end
@@ -560,18 +569,30 @@ module qsch_meter (
   end
 
   // flags, with the charge ahead of the sweep
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      in_profile <= '1;
-      positive_deficit <= '0;
-    end else begin
-      for (int t = 0; t < 256; t++) begin
-        if (d_change && d_tenant == 8'(t)) begin
-          in_profile[t] <= profile_new;
-          positive_deficit[t] <= deficit_new > 20'sd0;
-        end else if (sweep_profile && s3_tenant == 8'(t)) begin
-          in_profile[t] <= 1'b1;
-        end
+  // One gate serves 16 tenants. Its enable uses s3_valid in place of
+  // sweep_profile, which settles late behind the refill adders, so a group
+  // is clocked in all 16 cycles that the sweep spends on it.
+  logic [15:0] flag_clock;
+
+  for (genvar g = 0; g < 16; g++) begin : g_flag_gate
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!reset_n || (d_change && d_tenant[7:4] == 4'(g)) || (s3_valid && s3_tenant[7:4] == 4'(g))),
+      .test_enable (scan_en),
+      .gated_clk   (flag_clock[g])
+    );
+  end
+
+  for (genvar t = 0; t < 256; t++) begin : g_flags
+    always_ff @(posedge flag_clock[t / 16]) begin
+      if (!reset_n) begin
+        in_profile[t] <= 1'b1;
+        positive_deficit[t] <= 1'b0;
+      end else if (d_change && d_tenant == 8'(t)) begin
+        in_profile[t] <= profile_new;
+        positive_deficit[t] <= deficit_new > 20'sd0;
+      end else if (sweep_profile && s3_tenant == 8'(t)) begin
+        in_profile[t] <= 1'b1;
       end
     end
   end
diff --git a/rtl/top/qsch_picker.sv b/rtl/top/qsch_picker.sv
index b55d95e..975c650 100644
--- a/rtl/top/qsch_picker.sv
+++ b/rtl/top/qsch_picker.sv
@@ -1,6 +1,7 @@
 module qsch_picker (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_en,
   input  logic [3:0]          slot,
   input  logic [3:0][255:0]   work,
   input  logic [255:0]        in_profile,
@@ -27,6 +28,7 @@ module qsch_picker (
   logic [255:0]    any_work;
   logic [255:0]    round_tenants;
   logic            slot_round;
+  logic [15:0]     pending_clock;
 
   // slot's work vector and pointer
   always_comb begin
@@ -122,16 +124,26 @@ module qsch_picker (
 
   // pending quanta, set by a new round and cleared when the charge that adds
   // one sets the deficit flag
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      pending <= '0;
-    end else begin
-      for (int t = 0; t < 256; t++) begin
-        if (round_tenants[t]) begin
-          pending[t] <= 1'b1;
-        end else if (clear_valid && clear_tenant == 8'(t)) begin
-          pending[t] <= 1'b0;
-        end
+  // One gate serves 16 tenants. Its enable uses slot_round in place of the
+  // group's round_tenants bits, to keep a 16-bit reduction off the pick path,
+  // so every group is clocked in the first cycle of a round.
+  for (genvar g = 0; g < 16; g++) begin : g_pending_gate
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!reset_n || slot_round || (clear_valid && clear_tenant[7:4] == 4'(g))),
+      .test_enable (scan_en),
+      .gated_clk   (pending_clock[g])
+    );
+  end
+
+  for (genvar t = 0; t < 256; t++) begin : g_pending
+    always_ff @(posedge pending_clock[t / 16]) begin
+      if (!reset_n) begin
+        pending[t] <= 1'b0;
+      end else if (round_tenants[t]) begin
+        pending[t] <= 1'b1;
+      end else if (clear_valid && clear_tenant == 8'(t)) begin
+        pending[t] <= 1'b0;
       end
     end
   end
diff --git a/rtl/top/qsch_top.sv b/rtl/top/qsch_top.sv
index 706250f..8bfda86 100644
--- a/rtl/top/qsch_top.sv
+++ b/rtl/top/qsch_top.sv
@@ -206,12 +206,10 @@ module qsch_top (
       resp_valid_seen <= '0;
       upd_ready_seen <= '0;
       cfg_ready_seen <= '0;
-      work_seen <= '0;
     end else begin
       resp_valid_seen <= resp_valid;
       upd_ready_seen <= upd_ready;
       cfg_ready_seen <= cfg_ready;
-      work_seen <= work;
     end
     resp_hit_seen <= resp_hit;
     resp_queue_seen <= resp_queue;
@@ -219,6 +217,30 @@ module qsch_top (
     cfg_rdata_seen <= cfg_rdata;
   end
 
+  // work vectors, one gate per 32 tenants of a slice
+  // A group is clocked only in reset and while the slice's bits differ from
+  // the copy, the only cycles in which the copy can change.
+  logic [3:0][7:0] work_clock;
+
+  for (genvar s = 0; s < 4; s++) begin : g_work
+    for (genvar g = 0; g < 8; g++) begin : g_group
+      clock_gate u_gate (
+        .clk         (clk_core),
+        .enable      (!core_reset_n || (work[s][32*g +: 32] != work_seen[s][32*g +: 32])),
+        .test_enable (scan_en),
+        .gated_clk   (work_clock[s][g])
+      );
+
+      always_ff @(posedge work_clock[s][g]) begin
+        if (!core_reset_n) begin
+          work_seen[s][32*g +: 32] <= '0;
+        end else begin
+          work_seen[s][32*g +: 32] <= work[s][32*g +: 32];
+        end
+      end
+    end
+  end
+
   assign work_any = work_seen[0] | work_seen[1] | work_seen[2] | work_seen[3];
 
   // ingress
@@ -262,6 +284,7 @@ module qsch_top (
   qsch_picker u_picker (
     .clk              (clk_core),
     .reset_n          (core_reset_n),
+    .scan_en          (scan_en),
     .slot             (slot),
     .work             (work_seen),
     .in_profile       (in_profile),
@@ -287,6 +310,7 @@ module qsch_top (
   qsch_issue u_issue (
     .clk              (clk_core),
     .reset_n          (core_reset_n),
+    .scan_en          (scan_en),
     .init_done        (init_done),
     .now              (now),
     .counting         (counting_seen),
@@ -338,6 +362,7 @@ module qsch_top (
   qsch_meter u_meter (
     .clk                  (clk_core),
     .reset_n              (core_reset_n),
+    .scan_en              (scan_en),
     .now                  (now),
     .init_done            (init_done),
     .read_kind            (meter_kind),
diff --git a/rtl/top/qsch_update_port.sv b/rtl/top/qsch_update_port.sv
index a6b48b2..c75e78b 100644
--- a/rtl/top/qsch_update_port.sv
+++ b/rtl/top/qsch_update_port.sv
@@ -1,6 +1,7 @@
 module qsch_update_port (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_en,
   input  logic        push,
   input  logic [9:0]  push_queue,
   input  logic [10:0] push_length,
@@ -20,14 +21,23 @@ module qsch_update_port (
   logic                   empty;
   logic                   offered;
   logic                   taken;
+  logic [DEPTH-1:0]       entry_clock;
 
   assign empty = write_pointer == read_pointer;
   assign full = (write_pointer[BITS-1:0] == read_pointer[BITS-1:0]) && (write_pointer[BITS] != read_pointer[BITS]);
   assign taken = offered && upd_ready_seen;
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entries[write_pointer[BITS-1:0]] <= ~{push_queue, push_length};
+  // one gate per entry, opened by the entry's write
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (push && write_pointer[BITS-1:0] == BITS'(i)),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clock[i])
+    );
+
+    always_ff @(posedge entry_clock[i]) begin
+      entries[i] <= ~{push_queue, push_length};
     end
   end
 
