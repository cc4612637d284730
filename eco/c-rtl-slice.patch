diff --git a/rtl/slice/qsch_slice.sv b/rtl/slice/qsch_slice.sv
index 2af8e92..49e1d11 100644
--- a/rtl/slice/qsch_slice.sv
+++ b/rtl/slice/qsch_slice.sv
@@ -328,26 +328,41 @@ module qsch_slice #(
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    if (cfg_q_valid && !cfg_q_write) begin
-      read_memory <= (cfg_is_param || cfg_is_state) && init_done;
-      read_state <= cfg_is_state;
-      read_high <= cfg_q_addr[0];
-      read_queue <= cfg_is_state ? cfg_q_addr[10:1] : cfg_q_addr[9:0];
-      read_data <= register_data;
-    end
+  logic read_clk;
+  logic answer_clk;
+
+  clock_gate u_read_gate (
+    .clk         (clk_core),
+    .enable      (cfg_q_valid && !cfg_q_write),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_memory <= (cfg_is_param || cfg_is_state) && init_done;
+    read_state <= cfg_is_state;
+    read_high <= cfg_q_addr[0];
+    read_queue <= cfg_is_state ? cfg_q_addr[10:1] : cfg_q_addr[9:0];
+    read_data <= register_data;
   end
 
   // reads can follow each other every frame, so the answer moves to the port
   // register when the memory data arrives and is held there until cfg_rvalid
-  always_ff @(posedge clk_core) begin
-    if (read_delay[3] && read_memory && read_state && read_high) begin
+  clock_gate u_answer_gate (
+    .clk         (clk_core),
+    .enable      (read_delay[3]),
+    .test_enable (scan_en),
+    .gated_clk   (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    if (read_memory && read_state && read_high) begin
       cfg_rdata <= state_rdata[read_queue[1:0]][63:32];
-    end else if (read_delay[3] && read_memory && read_state) begin
+    end else if (read_memory && read_state) begin
       cfg_rdata <= state_rdata[read_queue[1:0]][31:0];
-    end else if (read_delay[3] && read_memory) begin
+    end else if (read_memory) begin
       cfg_rdata <= param_rdata[read_queue[1:0]];
-    end else if (read_delay[3]) begin
+    end else begin
       cfg_rdata <= read_data;
     end
   end
@@ -366,6 +381,7 @@ module qsch_slice #(
   ) u_update_port (
     .clk               (clk_core),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .phase             (phase),
     .init_done         (init_done),
     .upd_valid         (upd_valid),
@@ -469,6 +485,7 @@ module qsch_slice #(
   ) u_queue_picker (
     .clk              (clk_core),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .group_head       (group_head),
     .count_selected   (count_selected),
     .select_valid     (select_valid),
@@ -494,6 +511,7 @@ module qsch_slice #(
   ) u_meter (
     .clk               (clk_core),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .phase             (phase),
     .now_q             (now_q),
     .state_rdata       (state_rdata),
@@ -538,6 +556,7 @@ module qsch_slice #(
   slice_timer_wheel u_timer_wheel (
     .clk               (clk_core),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .phase             (phase),
     .init_done         (init_done),
     .now_q             (now_q),
@@ -566,6 +585,7 @@ module qsch_slice #(
   slice_scrub u_scrub (
     .clk              (clk_core),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .phase            (phase),
     .init_done        (init_done),
     .s6_valid         (s6_valid),
diff --git a/rtl/slice/slice_group_picker.sv b/rtl/slice/slice_group_picker.sv
index 2b15c7f..8bf7c88 100644
--- a/rtl/slice/slice_group_picker.sv
+++ b/rtl/slice/slice_group_picker.sv
@@ -222,11 +222,18 @@ module slice_group_picker #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (pull_q_valid) begin
-      pick_tenant <= pull_q_tenant;
-      pick_owned <= pull_owned;
-    end
+  logic pick_clk;
+
+  clock_gate u_pick_gate (
+    .clk         (clk),
+    .enable      (pull_q_valid),
+    .test_enable (scan_en),
+    .gated_clk   (pick_clk)
+  );
+
+  always_ff @(posedge pick_clk) begin
+    pick_tenant <= pull_q_tenant;
+    pick_owned <= pull_owned;
   end
 
   // early clear of the work bit
@@ -338,21 +345,39 @@ module slice_group_picker #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (pick_valid) begin
-      select_onehot <= pick_onehot;
-      select_index <= pick_index;
-      select_tenant <= pick_tenant;
-    end
+  logic select_clk;
+
+  clock_gate u_select_gate (
+    .clk         (clk),
+    .enable      (pick_valid),
+    .test_enable (scan_en),
+    .gated_clk   (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
+    select_onehot <= pick_onehot;
+    select_index <= pick_index;
+    select_tenant <= pick_tenant;
   end
 
   // group deficit charge, dropped when a pop emptied the list since this one
   logic [15:0] charge_deficit;
+  logic [10:0] charge_units;
 
-  always_ff @(posedge clk) begin
-    if (s4_pop) begin
-      charge_deficit <= deficit_selected - {5'd0, s4_length};
-    end
+  // a length of 0 takes one unit, so that a backlog of them still spends the deficit
+  assign charge_units = {s4_length[10:1], s4_length[0] || (s4_length == 11'd0)};
+
+  logic charge_clk;
+
+  clock_gate u_charge_gate (
+    .clk         (clk),
+    .enable      (s4_pop),
+    .test_enable (scan_en),
+    .gated_clk   (charge_clk)
+  );
+
+  always_ff @(posedge charge_clk) begin
+    charge_deficit <= deficit_selected - {5'd0, charge_units};
   end
 
   assign deficit_value = (phase == 2'd3) ? 16'd0 : charge_deficit;
diff --git a/rtl/slice/slice_meter.sv b/rtl/slice/slice_meter.sv
index baf7862..08f3ed1 100644
--- a/rtl/slice/slice_meter.sv
+++ b/rtl/slice/slice_meter.sv
@@ -3,6 +3,7 @@ module slice_meter #(
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                scan_en,
   input  logic [1:0]                          phase,
   input  logic [15:0]                         now_q,
   input  logic [3:0][63:0]                    state_rdata,
@@ -294,10 +295,12 @@ module slice_meter #(
   assign operation_ticks = operation_shortfall >> s4_operation_shift;
 
   // one tick more than the rounded-down quotient, at most 1,024 ticks
+  // A metered code with a mantissa of 0 never refills, so a shortfall under it
+  // waits the full 1,024 ticks.
   always_comb begin
     if (byte_shortfall == 20'd0) begin
       byte_wait = 11'd0;
-    end else if (byte_ticks >= 20'd1023) begin
+    end else if ((s4_byte_code[3:0] == 4'd0) || (byte_ticks >= 20'd1023)) begin
       byte_wait = 11'd1024;
     end else begin
       byte_wait = byte_ticks[10:0] + 11'd1;
@@ -307,6 +310,8 @@ module slice_meter #(
   always_comb begin
     if (operation_shortfall == 9'd0) begin
       operation_wait = 11'd0;
+    end else if (s4_operation_code[3:0] == 4'd0) begin
+      operation_wait = 11'd1024;
     end else begin
       operation_wait = {2'd0, operation_ticks} + 11'd1;
     end
@@ -323,11 +328,18 @@ module slice_meter #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (s4_pull) begin
-      resp_queue <= s4_queue;
-      resp_length <= s4_length;
-    end
+  logic resp_clk;
+
+  clock_gate u_resp_gate (
+    .clk         (clk),
+    .enable      (s4_pull),
+    .test_enable (scan_en),
+    .gated_clk   (resp_clk)
+  );
+
+  always_ff @(posedge resp_clk) begin
+    resp_queue <= s4_queue;
+    resp_length <= s4_length;
   end
 
 
diff --git a/rtl/slice/slice_queue_picker.sv b/rtl/slice/slice_queue_picker.sv
index dac67a3..4dafe72 100644
--- a/rtl/slice/slice_queue_picker.sv
+++ b/rtl/slice/slice_queue_picker.sv
@@ -3,6 +3,7 @@ module slice_queue_picker #(
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                scan_en,
   input  logic [NUM_GROUPS-1:0][9:0]          group_head,
   input  logic [10:0]                         count_selected,
   input  logic                                select_valid,
@@ -51,12 +52,19 @@ module slice_queue_picker #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (select_valid) begin
-      pop_queue <= pop_head;
-      pop_group <= select_index;
-      pop_emptied <= (count_selected == 11'd1);
-    end
+  logic pop_clk;
+
+  clock_gate u_pop_gate (
+    .clk         (clk),
+    .enable      (select_valid),
+    .test_enable (scan_en),
+    .gated_clk   (pop_clk)
+  );
+
+  always_ff @(posedge pop_clk) begin
+    pop_queue <= pop_head;
+    pop_group <= select_index;
+    pop_emptied <= (count_selected == 11'd1);
   end
 
   // link of the popped queue becomes the group's head
diff --git a/rtl/slice/slice_scrub.sv b/rtl/slice/slice_scrub.sv
index 7181b48..0089c0b 100644
--- a/rtl/slice/slice_scrub.sv
+++ b/rtl/slice/slice_scrub.sv
@@ -1,6 +1,7 @@
 module slice_scrub (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
   input  logic [1:0]      phase,
   input  logic            init_done,
   input  logic            s6_valid,
@@ -39,7 +40,6 @@ module slice_scrub (
       scrub_dirty <= 1'b0;
       scrub_bank <= 2'd0;
       scrub_timer <= 3'd0;
-      scrub_cursor <= '0;
     end else begin
       if (phase == 2'd3) begin
         scrub_timer <= scrub_timer + 3'd1;
@@ -53,13 +53,28 @@ module slice_scrub (
       end else if (scrub_busy && (phase == 2'd2) && s6_valid && !s6_scrub && (s6_queue == scrub_queue)) begin
         scrub_dirty <= 1'b1;
       end
-      if (scrub_done) begin
-        scrub_cursor[s6_queue[1:0]] <= s6_queue[9:2] + 8'd1;
-      end
     end
   end
 
-  always_ff @(posedge clk) begin
+  // cursors and the scrubbed queue, loaded once per scrub
+  logic cursor_clk;
+
+  clock_gate u_cursor_gate (
+    .clk         (clk),
+    .enable      (!rst_n || scrub_start || scrub_done),
+    .test_enable (scan_en),
+    .gated_clk   (cursor_clk)
+  );
+
+  always_ff @(posedge cursor_clk) begin
+    if (!rst_n) begin
+      scrub_cursor <= '0;
+    end else if (scrub_done) begin
+      scrub_cursor[s6_queue[1:0]] <= s6_queue[9:2] + 8'd1;
+    end
+  end
+
+  always_ff @(posedge cursor_clk) begin
     if (scrub_start) begin
       scrub_queue <= {scrub_cursor[scrub_bank], scrub_bank};
     end
diff --git a/rtl/slice/slice_timer_wheel.sv b/rtl/slice/slice_timer_wheel.sv
index 6946a46..d304b3e 100644
--- a/rtl/slice/slice_timer_wheel.sv
+++ b/rtl/slice/slice_timer_wheel.sv
@@ -1,6 +1,7 @@
 module slice_timer_wheel (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic [1:0]       phase,
   input  logic             init_done,
   input  logic [15:0]      now_q,
@@ -40,19 +41,38 @@ module slice_timer_wheel (
   logic [5:0]       wheel_pointer;
   logic [5:0]       wheel_next;
   logic [10:0]      park_wait;
+  logic [11:0]      park_ahead;
+  logic [10:0]      park_due;
   logic [5:0]       park_tick;
   logic [5:0]       park_slot;
   logic             wheel_take;
 
   assign park = s5_pop && !s5_admit;
   assign park_wait = (s5_byte_wait > s5_operation_wait) ? s5_byte_wait : s5_operation_wait;
-  assign park_tick = 6'((s5_stamp[10:0] + park_wait) >> 5);
+
+  // due tick, the later of stamp plus wait and now_q
+  // The wait is at most 1,024 ticks and the stamp a few ticks old, so their
+  // distance from now_q fits 12 bits signed.
+  // park_slot lies 1 to 33 slots past now_q[10:5], ahead of a pointer that trails now_q by under 31 slots
+  assign park_ahead = s5_stamp[11:0] + {1'b0, park_wait} - now_q[11:0];
+  assign park_due = park_ahead[11] ? now_q[10:0] : 11'(s5_stamp[10:0] + park_wait);
+  assign park_tick = park_due[10:5];
   assign park_slot = park_tick + 6'd1;
   assign park_link = wheel_valid[park_slot] ? wheel_head[park_slot] : s5_queue;
   assign wheel_next = wheel_pointer + 6'd1;
   assign wheel_take = init_done && (wheel_pointer != now_q[10:5]) && !due_valid;
 
-  always_ff @(posedge clk) begin
+  logic wheel_clk;
+  logic head_clk;
+
+  clock_gate u_wheel_gate (
+    .clk         (clk),
+    .enable      (!rst_n || !init_done || wheel_take || park),
+    .test_enable (scan_en),
+    .gated_clk   (wheel_clk)
+  );
+
+  always_ff @(posedge wheel_clk) begin
     if (!rst_n) begin
       wheel_valid <= '0;
       wheel_pointer <= 6'd0;
@@ -69,10 +89,16 @@ module slice_timer_wheel (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (park) begin
-      wheel_head[park_slot] <= s5_queue;
-    end
+  // one gate for all slots, since the slot comes late through the adder
+  clock_gate u_head_gate (
+    .clk         (clk),
+    .enable      (park),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
+    wheel_head[park_slot] <= s5_queue;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/slice/slice_update_port.sv b/rtl/slice/slice_update_port.sv
index e55653a..39607b8 100644
--- a/rtl/slice/slice_update_port.sv
+++ b/rtl/slice/slice_update_port.sv
@@ -3,6 +3,7 @@ module slice_update_port #(
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                scan_en,
   input  logic [1:0]                          phase,
   input  logic                                init_done,
   input  logic                                upd_valid,
@@ -113,11 +114,18 @@ module slice_update_port #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (cfg_param_accept) begin
-      param_buffer_queue <= cfg_q_addr[9:0];
-      param_buffer_data <= cfg_q_wdata[20:0];
-    end
+  logic param_buffer_clk;
+
+  clock_gate u_param_buffer_gate (
+    .clk         (clk),
+    .enable      (cfg_param_accept),
+    .test_enable (scan_en),
+    .gated_clk   (param_buffer_clk)
+  );
+
+  always_ff @(posedge param_buffer_clk) begin
+    param_buffer_queue <= cfg_q_addr[9:0];
+    param_buffer_data <= cfg_q_wdata[20:0];
   end
 
   // lanes
@@ -297,7 +305,17 @@ module slice_update_port #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  // a lane is chosen only in phase 1 and only while it is free
+  logic lane_clk;
+
+  clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      (init_done && (phase == 2'd1) && (lane_valid != 2'b11)),
+    .test_enable (scan_en),
+    .gated_clk   (lane_clk)
+  );
+
+  always_ff @(posedge lane_clk) begin
     for (int l = 0; l < 2; l++) begin
       if (lane_select[l]) begin
         if ((l == 0) ? !lane_a : lane_a) begin
@@ -315,11 +333,18 @@ module slice_update_port #(
 
   // a configuration item keeps only the head length of the word it rewrites,
   // and any other item only the rest
-  always_ff @(posedge clk) begin
-    for (int l = 0; l < 2; l++) begin
-      if (lane_valid[l] && (phase == 2'd3)) begin
-        lane_param[l] <= (lane_source[l] == SOURCE_CONFIG) ? 21'(param_rdata[lane_queue[l][1:0]][31:21]) : param_rdata[lane_queue[l][1:0]][20:0];
-      end
+  for (genvar l = 0; l < 2; l++) begin : g_lane_param
+    logic param_clk;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (lane_valid[l] && (phase == 2'd3)),
+      .test_enable (scan_en),
+      .gated_clk   (param_clk)
+    );
+
+    always_ff @(posedge param_clk) begin
+      lane_param[l] <= (lane_source[l] == SOURCE_CONFIG) ? 21'(param_rdata[lane_queue[l][1:0]][31:21]) : param_rdata[lane_queue[l][1:0]][20:0];
     end
   end
 
@@ -373,8 +398,20 @@ module slice_update_port #(
   logic          set_late;
   logic [9:0]    set_late_queue;
 
+  // one gate for 64 pending bits
+  logic [15:0] pending_clk;
+
+  for (genvar k = 0; k < 16; k++) begin : g_pending_gate
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!rst_n || (pending_write && (pending_queue[9:6] == 4'(k)))),
+      .test_enable (scan_en),
+      .gated_clk   (pending_clk[k])
+    );
+  end
+
   for (genvar q = 0; q < 1024; q++) begin : g_pending
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pending_clk[q / 64]) begin
       if (!rst_n) begin
         pending[q] <= 1'b0;
       end else if (pending_write && (pending_queue == 10'(q))) begin
@@ -548,20 +585,34 @@ module slice_update_port #(
     assign param_write_data[l] = (lane_source[l] == SOURCE_UPDATE) ? {lane_length[l], lane_param[l]} : {lane_param[l][10:0], param_buffer_data};
   end
 
-  always_ff @(posedge clk) begin
-    for (int l = 0; l < 2; l++) begin
+  // link accesses of each lane
+  for (genvar l = 0; l < 2; l++) begin : g_link
+    logic target_clk;
+    logic data_clk;
+
+    clock_gate u_target_gate (
+      .clk         (clk),
+      .enable      (lane_try[l]),
+      .test_enable (scan_en),
+      .gated_clk   (target_clk)
+    );
+
+    always_ff @(posedge target_clk) begin
       if (lane_append[l]) begin
         link_target[l] <= (1'(l) == first) ? first_target : second_target;
         link_value[l] <= lane_queue[l];
       end
     end
-  end
 
-  always_ff @(posedge clk) begin
-    for (int l = 0; l < 2; l++) begin
-      if (link_read_done[l]) begin
-        link_data[l] <= state_rdata[link_target[l][1:0]][53:0];
-      end
+    clock_gate u_data_gate (
+      .clk         (clk),
+      .enable      (link_read_done[l]),
+      .test_enable (scan_en),
+      .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+      link_data[l] <= state_rdata[link_target[l][1:0]][53:0];
     end
   end
 
diff --git a/rtl/slice/slice_work.sv b/rtl/slice/slice_work.sv
index 770f85a..4eb597b 100644
--- a/rtl/slice/slice_work.sv
+++ b/rtl/slice/slice_work.sv
@@ -49,7 +49,16 @@ module slice_work #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic tenant_clk;
+
+  clock_gate u_tenant_gate (
+    .clk         (clk),
+    .enable      (select_hit || second_set),
+    .test_enable (scan_en),
+    .gated_clk   (tenant_clk)
+  );
+
+  always_ff @(posedge tenant_clk) begin
     if (select_hit) begin
       work_pop_tenant <= select_tenant;
     end
@@ -74,7 +83,7 @@ module slice_work #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge tenant_clk) begin
     if (second_set) begin
       work_set_tenant <= owner_selected;
     end
