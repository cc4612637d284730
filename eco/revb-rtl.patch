diff --git a/rtl/slice/qsch_slice.sv b/rtl/slice/qsch_slice.sv
index 2af8e92..a3ca582 100644
--- a/rtl/slice/qsch_slice.sv
+++ b/rtl/slice/qsch_slice.sv
@@ -235,6 +235,7 @@ module qsch_slice #(
   logic [15:0] cfg_q_addr;
   logic [20:0] cfg_q_wdata;
   logic        slice_enable;
+  logic        debt_enable;
   logic        group_refused;
   logic        cfg_is_param;
   logic        cfg_is_state;
@@ -285,10 +286,12 @@ module qsch_slice #(
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       slice_enable <= 1'b1;
+      debt_enable <= 1'b0;
       group_refused <= 1'b0;
     end else begin
       if (cfg_q_valid && cfg_q_write && cfg_is_control) begin
         slice_enable <= cfg_q_wdata[0];
+        debt_enable <= cfg_q_wdata[1];
       end
       if (cfg_param_refuse) begin
         group_refused <= 1'b1;
@@ -314,7 +317,7 @@ module qsch_slice #(
     end else if (cfg_is_group) begin
       register_data = {5'd0, count_selected, deficit_selected};
     end else if (cfg_is_control) begin
-      register_data = {31'd0, slice_enable};
+      register_data = {30'd0, debt_enable, slice_enable};
     end else if (cfg_is_status) begin
       register_data = {30'd0, group_refused, init_done};
     end
@@ -496,6 +499,7 @@ module qsch_slice #(
     .rst_n             (rst_n),
     .phase             (phase),
     .now_q             (now_q),
+    .debt_enable       (debt_enable),
     .state_rdata       (state_rdata),
     .param_rdata       (param_rdata),
     .pop_valid         (pop_valid),
diff --git a/rtl/slice/slice_admit.sv b/rtl/slice/slice_admit.sv
index 32c99fe..ebaeb24 100644
--- a/rtl/slice/slice_admit.sv
+++ b/rtl/slice/slice_admit.sv
@@ -4,6 +4,7 @@ module slice_admit (
   input  logic [6:0]         byte_code,
   input  logic [6:0]         operation_code,
   input  logic [10:0]        length,
+  input  logic               debt_enable,
   output logic               admit,
   output logic signed [23:0] byte_charged,
   output logic signed [13:0] operation_charged,
@@ -12,6 +13,8 @@ module slice_admit (
 );
 
   logic signed [24:0] byte_need;
+  logic signed [24:0] byte_target;
+  logic signed [24:0] byte_short;
   logic signed [24:0] byte_left;
   logic signed [14:0] operation_left;
   logic               byte_metered;
@@ -23,11 +26,15 @@ module slice_admit (
   assign operation_metered = (operation_code != 7'd0);
   assign byte_need = {6'd0, length, 8'd0};
 
-  // bucket minus the command, negative when short
+  // with debt enabled one lsb admits any command, and a zero length still needs none
+  assign byte_target = debt_enable ? 25'(length != 11'd0) : byte_need;
+
+  // bucket minus the target, negative when short
+  assign byte_short = 25'(byte_bucket) - byte_target;
   assign byte_left = 25'(byte_bucket) - byte_need;
   assign operation_left = 15'(operation_bucket) - 15'sd256;
 
-  assign byte_ok = !byte_metered || !byte_left[24];
+  assign byte_ok = !byte_metered || !byte_short[24];
   assign operation_ok = !operation_metered || !operation_left[14];
   assign admit = byte_ok && operation_ok;
 
@@ -35,7 +42,7 @@ module slice_admit (
   assign operation_charged = (admit && operation_metered) ? operation_left[13:0] : operation_bucket;
 
   // shortfall in bucket units, zero where the bucket suffices
-  assign byte_shortfall = byte_ok ? 20'd0 : 20'(-byte_left);
+  assign byte_shortfall = byte_ok ? 20'd0 : 20'(-byte_short);
   assign operation_shortfall = operation_ok ? 9'd0 : 9'(-operation_left);
 
 endmodule
diff --git a/rtl/slice/slice_meter.sv b/rtl/slice/slice_meter.sv
index baf7862..48ac1f3 100644
--- a/rtl/slice/slice_meter.sv
+++ b/rtl/slice/slice_meter.sv
@@ -5,6 +5,7 @@ module slice_meter #(
   input  logic                                rst_n,
   input  logic [1:0]                          phase,
   input  logic [15:0]                         now_q,
+  input  logic                                debt_enable,
   input  logic [3:0][63:0]                    state_rdata,
   input  logic [3:0][31:0]                    param_rdata,
   input  logic                                pop_valid,
@@ -283,6 +284,7 @@ module slice_meter #(
     .byte_code           (s4_byte_code),
     .operation_code      (s4_operation_code),
     .length              (s4_length),
+    .debt_enable         (debt_enable),
     .admit               (admit),
     .byte_charged        (byte_charged),
     .operation_charged   (operation_charged),
