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
index fc0d91c..5b33dc5 100644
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
@@ -12,6 +13,7 @@ module qsch_issue (
   output logic [3:0]        slot,
   input  logic              pick_valid,
   input  logic [7:0]        pick_tenant,
+  input  logic              pick_spare,
   output logic              pull_issue,
   output logic [3:0]        pull_valid,
   output logic [7:0]        pull_tenant,
@@ -27,6 +29,7 @@ module qsch_issue (
   input  logic [3:0]        cfg_ready_seen,
   output logic [2:0]        meter_kind,
   output logic [7:0]        meter_tenant,
+  output logic              meter_spare,
   output logic              charge_hit,
   output logic [10:0]       charge_length,
   input  logic [31:0]       tenant_read_data,
@@ -50,6 +53,7 @@ module qsch_issue (
   logic [3:0][1:0]                 phase;
   logic [RESPONSE_DELAY:0][2:0]    line_kind;
   logic [RESPONSE_DELAY:0][7:0]    line_tenant;
+  logic [RESPONSE_DELAY-1:0]       line_spare;
   logic [4:0]                      reserved;
   logic                            credit_ok;
   logic [2:0]                      block_count;
@@ -79,6 +83,7 @@ module qsch_issue (
   logic [31:0]                     response_rdata;
   logic                            release_credit;
   logic [31:0]                     local_data;
+  logic                            cfg_clock;
 
   // copies of the slices' phase counters
   always_ff @(posedge clk) begin
@@ -157,11 +162,20 @@ module qsch_issue (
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
@@ -177,10 +191,12 @@ module qsch_issue (
     for (int k = 1; k <= RESPONSE_DELAY; k++) begin
       line_tenant[k] <= ~line_tenant[k-1];
     end
+    line_spare <= {line_spare[RESPONSE_DELAY-2:0], pick_spare};
   end
 
   assign meter_kind = line_kind[RESPONSE_DELAY-1];
   assign meter_tenant = ~line_tenant[RESPONSE_DELAY-1];
+  assign meter_spare = line_spare[RESPONSE_DELAY-1];
 
   // A rate write reads the rate memory in its own slot and writes it five
   // cycles later, so the next five slots carry no pull or tenant access.
diff --git a/rtl/top/qsch_meter.sv b/rtl/top/qsch_meter.sv
index 93577ab..79df51b 100644
--- a/rtl/top/qsch_meter.sv
+++ b/rtl/top/qsch_meter.sv
@@ -1,13 +1,14 @@
 module qsch_meter (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_en,
   input  logic [15:0]         now,
   output logic                init_done,
   input  logic [2:0]          read_kind,
   input  logic [7:0]          read_tenant,
+  input  logic                read_spare,
   input  logic                charge_hit,
   input  logic [10:0]         charge_length,
-  input  logic [255:0]        work_any,
   input  logic [255:0]        pending,
   output logic                pending_clear,
   output logic [7:0]          pending_clear_tenant,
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
@@ -67,6 +76,7 @@ module qsch_meter (
   logic              read_valid;
   logic [2:0]        a_kind;
   logic [7:0]        a_tenant;
+  logic              a_spare;
   logic [7:0]        a_wrap;
   logic              a_charge;
   logic              a_write;
@@ -89,7 +99,7 @@ module qsch_meter (
   logic [17:0]       b_quantum;
   logic [10:0]       b_length;
   logic              b_consume;
-  logic              b_idle;
+  logic              b_spare;
   logic [4:0]        b_forward;
   logic              c_change;
   logic              c_charge;
@@ -103,7 +113,8 @@ module qsch_meter (
   logic [17:0]       c_quantum;
   logic [10:0]       c_length;
   logic              c_consume;
-  logic              c_idle;
+  logic              c_spare;
+  logic              c_length_zero;
   logic [4:0]        c_forward;
   logic [20:0]       c_byte_refill;
   logic [12:0]       c_ops_refill;
@@ -126,8 +137,6 @@ module qsch_meter (
   logic signed [13:0] d_ops_room;
   logic signed [13:0] d_ops_full;
   logic signed [21:0] d_deficit_add;
-  logic              d_deficit_zero;
-  logic [10:0]       d_length;
   logic              e_change;
   logic              e_write;
   logic [7:0]        e_tenant;
@@ -147,6 +156,7 @@ module qsch_meter (
       a_kind <= read_valid ? read_kind : 3'd0;
     end
     a_tenant <= read_tenant;
+    a_spare <= read_spare;
     a_wrap <= wrap_stale[wrap_read_position] ? 8'd0 : wrap_ring[wrap_read_position] ^ {8{wrap_read_position[0]}};
   end
 
@@ -213,7 +223,7 @@ module qsch_meter (
     b_quantum <= a_rate_word[31:14];
     b_length <= charge_length;
     b_consume <= a_consume;
-    b_idle <= !work_any[a_tenant];
+    b_spare <= a_spare;
     b_forward <= a_forward;
   end
 
@@ -252,7 +262,8 @@ module qsch_meter (
     c_quantum <= b_quantum;
     c_length <= b_length;
     c_consume <= b_consume;
-    c_idle <= b_idle;
+    c_spare <= b_spare;
+    c_length_zero <= b_length == 11'd0;
     c_forward <= b_forward;
   end
 
@@ -262,12 +273,17 @@ module qsch_meter (
   // stage c: terms that do not depend on the word
   logic [14:0] c_byte_charge;
   logic [4:0]  c_ops_charge;
+  logic [10:0] c_units;
 
   always_comb begin
     c_byte_charge = c_charge ? {c_length, 4'd0} : 15'd0;
     c_ops_charge = c_charge ? 5'd16 : 5'd0;
   end
 
+  // A spare pick takes nothing from the deficit, and a length of 0 takes
+  // one unit so that every command counts against the round.
+  assign c_units = c_spare ? 11'd0 : c_length | {10'd0, c_length_zero};
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       d_change <= 1'b0;
@@ -284,7 +300,6 @@ module qsch_meter (
     d_stamp <= c_stamp;
     d_rates <= c_rates;
     d_forward <= c_forward;
-    d_length <= c_length;
     d_byte_charge <= c_byte_charge;
     d_ops_charge <= c_ops_charge;
     d_byte_gain <= $signed({1'b0, c_byte_refill}) - $signed({7'd0, c_byte_charge});
@@ -293,13 +308,12 @@ module qsch_meter (
     d_ops_gain <= $signed({1'b0, c_ops_refill}) - $signed({9'd0, c_ops_charge});
     d_ops_room <= OPS_DEPTH - $signed({1'b0, c_ops_refill});
     d_ops_full <= OPS_DEPTH - $signed({9'd0, c_ops_charge});
-    d_deficit_zero <= c_charge && c_idle;
     if (c_write) begin
       d_deficit_add <= '0;
     end else if (c_consume) begin
-      d_deficit_add <= $signed({4'd0, c_quantum}) - $signed({11'd0, c_length});
+      d_deficit_add <= $signed({4'd0, c_quantum}) - $signed({11'd0, c_units});
     end else begin
-      d_deficit_add <= -$signed({11'd0, c_length});
+      d_deficit_add <= -$signed({11'd0, c_units});
     end
   end
 
@@ -374,9 +388,7 @@ module qsch_meter (
     end
 
     deficit_sum = 22'($signed(d_base[63:44])) + d_deficit_add;
-    if (d_deficit_zero) begin
-      deficit_new = -$signed({9'd0, d_length});
-    end else if (deficit_sum > 22'sd524287) begin
+    if (deficit_sum > 22'sd524287) begin
       deficit_new = 20'sh7ffff;
     end else if (deficit_sum < -22'sd524288) begin
       deficit_new = 20'sh80000;
@@ -560,18 +572,30 @@ module qsch_meter (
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
index b55d95e..d646aca 100644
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
@@ -10,6 +11,7 @@ module qsch_picker (
   input  logic [7:0]          clear_tenant,
   output logic                pick_valid,
   output logic [7:0]          pick_tenant,
+  output logic                pick_spare,
   output logic [255:0]        pending
 );
 
@@ -25,8 +27,18 @@ module qsch_picker (
   logic [3:0]      found;
   logic [3:0][7:0] index;
   logic [255:0]    any_work;
+  logic [5:0]      epoch;
+  logic            epoch_end;
+  logic [255:0]    seen_now;
+  logic [255:0]    seen_before;
+  logic [255:0]    active;
+  logic [255:0]    holders;
+  logic            holder_any;
   logic [255:0]    round_tenants;
   logic            slot_round;
+  logic [15:0]     pending_clock;
+  logic [15:0]     seen_now_clock;
+  logic [15:0]     seen_before_clock;
 
   // slot's work vector and pointer
   always_comb begin
@@ -80,21 +92,80 @@ module qsch_picker (
     .index  (index[3])
   );
 
-  // A round started in the offered slot gives a quantum to every tenant with
-  // work in any slice that is spent at that moment. Rounds checked slice by
-  // slice let tenants shared with other slices be refilled by those slices'
-  // rounds, and a tenant of one slice alone could then wait for good.
-  assign slot_round = pull_issue && !found[1];
-
+  // active tenants
+  // A tenant stays active 64 to 128 cycles after its last work bit falls,
+  // so a tenant that waits for the next update of a queue keeps its share.
   always_comb begin
     any_work = '0;
     for (int s = 0; s < 4; s++) begin
       any_work = any_work | work[s];
     end
-    round_tenants = any_work & in_profile & ~(positive_deficit | pending) & {256{slot_round}};
+    active = any_work | seen_now | seen_before;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      epoch <= '0;
+    end else begin
+      epoch <= epoch + 6'd1;
+    end
   end
 
-  // a slot with candidates but none eligible picks from the new round
+  assign epoch_end = epoch == 6'd63;
+
+  for (genvar g = 0; g < 16; g++) begin : g_seen_gate
+    clock_gate u_now_gate (
+      .clk         (clk),
+      .enable      (!reset_n || epoch_end || ((any_work[16*g +: 16] & ~seen_now[16*g +: 16]) != '0)),
+      .test_enable (scan_en),
+      .gated_clk   (seen_now_clock[g])
+    );
+
+    clock_gate u_before_gate (
+      .clk         (clk),
+      .enable      (!reset_n || epoch_end),
+      .test_enable (scan_en),
+      .gated_clk   (seen_before_clock[g])
+    );
+
+    always_ff @(posedge seen_now_clock[g]) begin
+      if (!reset_n) begin
+        seen_now[16*g +: 16] <= '0;
+      end else if (epoch_end) begin
+        seen_now[16*g +: 16] <= any_work[16*g +: 16];
+      end else begin
+        seen_now[16*g +: 16] <= seen_now[16*g +: 16] | any_work[16*g +: 16];
+      end
+    end
+
+    always_ff @(posedge seen_before_clock[g]) begin
+      if (!reset_n) begin
+        seen_before[16*g +: 16] <= '0;
+      end else if (epoch_end) begin
+        seen_before[16*g +: 16] <= seen_now[16*g +: 16] | any_work[16*g +: 16];
+      end
+    end
+  end
+
+  // holders of a share, beside the first-set trees
+  always_comb begin
+    holders = in_profile & active & (positive_deficit | pending);
+    holder_any = holders != '0;
+  end
+
+  // A round starts only when no in-profile active tenant holds a deficit or
+  // a quantum, so every such tenant is spent and gets a quantum.
+  assign slot_round = pull_issue && !holder_any;
+
+  always_comb begin
+    round_tenants = active & in_profile & {256{slot_round}};
+  end
+
+  // spare pick, charged to the buckets alone
+  assign pick_spare = !found[1] && holder_any;
+
+  // a slot with candidates but none eligible picks from the new round or
+  // makes a spare pick
   always_comb begin
     pick_valid = found[3];
     if (found[0]) begin
@@ -122,16 +193,26 @@ module qsch_picker (
 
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
index 706250f..64cd4cf 100644
--- a/rtl/top/qsch_top.sv
+++ b/rtl/top/qsch_top.sv
@@ -86,7 +86,6 @@ module qsch_top (
   logic [3:0]          cfg_ready_seen;
   logic [3:0][31:0]    cfg_rdata_seen;
   logic [3:0][255:0]   work_seen;
-  logic [255:0]        work_any;
 
   qsch_slice u_slice0 (
     .clk_core    (clk_core),
@@ -206,12 +205,10 @@ module qsch_top (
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
@@ -219,7 +216,29 @@ module qsch_top (
     cfg_rdata_seen <= cfg_rdata;
   end
 
-  assign work_any = work_seen[0] | work_seen[1] | work_seen[2] | work_seen[3];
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
 
   // ingress
   logic        hold_valid;
@@ -252,6 +271,7 @@ module qsch_top (
   logic [3:0]   slot;
   logic         pick_valid;
   logic [7:0]   pick_tenant;
+  logic         pick_spare;
   logic         pull_issue;
   logic [255:0] pending;
   logic         pending_clear;
@@ -262,6 +282,7 @@ module qsch_top (
   qsch_picker u_picker (
     .clk              (clk_core),
     .reset_n          (core_reset_n),
+    .scan_en          (scan_en),
     .slot             (slot),
     .work             (work_seen),
     .in_profile       (in_profile),
@@ -271,11 +292,13 @@ module qsch_top (
     .clear_tenant     (pending_clear_tenant),
     .pick_valid       (pick_valid),
     .pick_tenant      (pick_tenant),
+    .pick_spare       (pick_spare),
     .pending          (pending)
   );
 
   logic [2:0]  meter_kind;
   logic [7:0]  meter_tenant;
+  logic        meter_spare;
   logic        charge_hit;
   logic [10:0] charge_length;
   logic [31:0] tenant_read_data;
@@ -287,6 +310,7 @@ module qsch_top (
   qsch_issue u_issue (
     .clk              (clk_core),
     .reset_n          (core_reset_n),
+    .scan_en          (scan_en),
     .init_done        (init_done),
     .now              (now),
     .counting         (counting_seen),
@@ -298,6 +322,7 @@ module qsch_top (
     .slot             (slot),
     .pick_valid       (pick_valid),
     .pick_tenant      (pick_tenant),
+    .pick_spare       (pick_spare),
     .pull_issue       (pull_issue),
     .pull_valid       (pull_valid),
     .pull_tenant      (pull_tenant),
@@ -313,6 +338,7 @@ module qsch_top (
     .cfg_ready_seen   (cfg_ready_seen),
     .meter_kind       (meter_kind),
     .meter_tenant     (meter_tenant),
+    .meter_spare      (meter_spare),
     .charge_hit       (charge_hit),
     .charge_length    (charge_length),
     .tenant_read_data (tenant_read_data),
@@ -338,13 +364,14 @@ module qsch_top (
   qsch_meter u_meter (
     .clk                  (clk_core),
     .reset_n              (core_reset_n),
+    .scan_en              (scan_en),
     .now                  (now),
     .init_done            (init_done),
     .read_kind            (meter_kind),
     .read_tenant          (meter_tenant),
+    .read_spare           (meter_spare),
     .charge_hit           (charge_hit),
     .charge_length        (charge_length),
-    .work_any             (work_any),
     .pending              (pending),
     .pending_clear        (pending_clear),
     .pending_clear_tenant (pending_clear_tenant),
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
 
