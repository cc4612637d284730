diff --git a/designs/qsch_top.json b/designs/qsch_top.json
index 78b05ad..babaa23 100644
--- a/designs/qsch_top.json
+++ b/designs/qsch_top.json
@@ -73,7 +73,7 @@
       "+test=tenants +seed=2",
       "+test=tenants +seed=4",
       "+test=config,config_reads",
-      "+test=core_reset,group_order",
+      "+test=core_reset,group_order,reset_pending",
       "+test=ref_reset,both_resets",
       "+test=random,owner_moves,owned_pair +seed=1"
     ],
diff --git a/tb/qsch_tb.sv b/tb/qsch_tb.sv
index efe02e9..ab93b01 100644
--- a/tb/qsch_tb.sv
+++ b/tb/qsch_tb.sv
@@ -2785,6 +2785,142 @@ module qsch_tb;
       finish_run("core_reset");
     endtask
 
+    // A pending quantum is cleared only by its tenant's charge, and a refused pull charges nothing. Each tenant owns one
+    // group with one queue that its refill can't admit for thousands of ticks, so its quantum stays pending after the
+    // pull. Sixteen of them are then charged out of profile with a positive deficit. A core reset must clear the quanta
+    // and flags of all 256 tenants.
+    localparam int HELD_FIRST_QUEUE = 640;
+    localparam bit [6:0] HELD_BYTE_CODE = 7'h01;
+    localparam int HELD_MOVED_GROUPS = (NUM_TENANTS - NUM_SLICES * NUM_GROUPS) / NUM_SLICES;
+
+    task automatic hold_quanta(int first_tenant, int groups, int first_queue);
+      bit [19:0] addresses[$];
+      bit [31:0] values[$];
+      for (int s = 0; s < NUM_SLICES; s++)
+        for (int g = 0; g < groups; g++) begin
+          set_owner(s, g, first_tenant + s * groups + g, GROUP_QUANTUM_MIN);
+          set_queue(s * SLICE_QUEUES + first_queue + g, g, 7'h00, HELD_BYTE_CODE);
+        end
+      wait_ingress_idle();
+      for (int s = 0; s < NUM_SLICES; s++)
+        poll_read(queue_param_address(s * SLICE_QUEUES + first_queue + groups - 1), 32'h001f_ffff,
+                  queue_param_word(0, HELD_BYTE_CODE, groups - 1), "pending quanta at a reset: group of the last held queue",
+                  WRITE_LAND_CYCLES);
+
+      // one maximum command against a bucket that gains 1/256 unit a tick
+      for (int s = 0; s < NUM_SLICES; s++)
+        for (int g = 0; g < groups; g++)
+          load_queue(s * SLICE_QUEUES + first_queue + g, 1, MAX_LENGTH, MAX_LENGTH);
+      wait_ingress_idle();
+
+      // in profile and a pending quantum, with no deficit
+      for (int t = first_tenant; t < first_tenant + NUM_SLICES * groups; t++) begin
+        addresses.push_back(tenant_address(t, TENANT_FLAGS));
+        values.push_back(32'h5);
+        if (addresses.size() == 64 || t == first_tenant + NUM_SLICES * groups - 1) begin
+          poll_reads(addresses, values, "pending quanta at a reset: TENANT_FLAGS of a tenant whose pull was refused", 2000);
+          addresses.delete();
+          values.delete();
+        end
+      end
+    endtask
+
+    localparam int SPENT_TENANTS = 16;
+    localparam int SPENT_FIRST_QUEUE = 720;
+    localparam int SPENT_QUEUES = OVERSHOOT_COMMANDS + 1;
+    localparam int SPENT_LENGTH = TENANT_QUANTUM_MIN / OVERSHOOT_COMMANDS - 1;
+    localparam bit [6:0] SPENT_BYTE_CODE = 7'h01;
+
+    function automatic int spent_tenant(int index);
+      return index * (NUM_TENANTS / SPENT_TENANTS + 1);
+    endfunction
+
+    function automatic int spent_group(int index);
+      return NUM_GROUPS - 1 - index / NUM_SLICES;
+    endfunction
+
+    function automatic int spent_queue(int index, int position);
+      return (index % NUM_SLICES) * SLICE_QUEUES + SPENT_FIRST_QUEUE + (index / NUM_SLICES) * SPENT_QUEUES + position;
+    endfunction
+
+    // Each spent tenant takes over a group and is metered at byte rate code 0x01, so that its first charge leaves its
+    // byte bucket negative. It gets one queue more than the overshoot bound lets it pull, and 16 of its commands take
+    // less than its pending quantum, so every charge finds work and leaves a positive deficit. The queues are listed
+    // while the slices are disabled, so that no charge comes before the last append.
+    task automatic spend_tenants();
+      bit [19:0] addresses[$];
+      bit [31:0] values[$];
+      bit [31:0] data;
+      longint start;
+      for (int s = 0; s < NUM_SLICES; s++)
+        write(slice_control_address(s), 32'h0);
+      for (int k = 0; k < SPENT_TENANTS; k++) begin
+        set_owner(k % NUM_SLICES, spent_group(k), spent_tenant(k), GROUP_QUANTUM_MIN);
+        set_tenant(spent_tenant(k), 7'h00, SPENT_BYTE_CODE, TENANT_QUANTUM_MIN);
+        for (int i = 0; i < SPENT_QUEUES; i++)
+          set_queue(spent_queue(k, i), spent_group(k), 7'h00, 7'h00);
+      end
+      settle();
+      for (int k = 0; k < SPENT_TENANTS; k++)
+        for (int i = 0; i < SPENT_QUEUES; i++)
+          load_queue(spent_queue(k, i), 1, SPENT_LENGTH, SPENT_LENGTH);
+      wait_ingress_idle();
+
+      // every queue listed, and every spent tenant in profile with its quantum pending
+      for (int k = 0; k < SPENT_TENANTS; k++) begin
+        start = cycle;
+        do
+          read(group_state_address(k % NUM_SLICES, spent_group(k)), data);
+        while (data[26:16] < SPENT_QUEUES && cycle - start < UPDATE_WINDOW);
+        if (data[26:16] < SPENT_QUEUES)
+          fail($sformatf("flags at a reset: group %0d of slice %0d lists %0d queues, expected at least %0d", spent_group(k),
+                         k % NUM_SLICES, data[26:16], SPENT_QUEUES));
+        addresses.push_back(tenant_address(spent_tenant(k), TENANT_FLAGS));
+        values.push_back(32'h5);
+      end
+      poll_reads(addresses, values, "flags at a reset: TENANT_FLAGS of a spent tenant before the slices are enabled", 2000);
+
+      // out of profile with a positive deficit, and no quantum pending
+      for (int s = 0; s < NUM_SLICES; s++)
+        write(slice_control_address(s), 32'h1);
+      foreach (values[k])
+        values[k] = 32'h2;
+      poll_reads(addresses, values, "flags at a reset: TENANT_FLAGS of a spent tenant after its charges", 2000);
+    endtask
+
+    task automatic run_reset_pending();
+      bit [19:0] addresses[$];
+      bit [31:0] values[$];
+      watchdog_limit = 20000;
+      hold_quanta(0, NUM_GROUPS, HELD_FIRST_QUEUE);
+
+      // the rest of the tenants take over the first groups, whose queues stay parked
+      if (HELD_MOVED_GROUPS > 0)
+        hold_quanta(NUM_SLICES * NUM_GROUPS, HELD_MOVED_GROUPS, HELD_FIRST_QUEUE + NUM_GROUPS);
+      if (rec_total != 0)
+        fail($sformatf("pending quanta at a reset: %0d held queues were admitted", rec_total));
+      spend_tenants();
+
+      // An unmetered tenant is put back in profile without a charge within 600 cycles, so the spent tenants are read
+      // first, straight after initialization, while an in-profile flag that the reset missed still shows.
+      pulse_core_reset(0.3, CORE_RESET_CYCLES);
+      wait_init("pending quanta at a reset");
+      for (int k = 0; k < SPENT_TENANTS; k++) begin
+        addresses.push_back(tenant_address(spent_tenant(k), TENANT_FLAGS));
+        values.push_back(32'h1);
+      end
+      for (int t = 0; t < NUM_TENANTS; t++) begin
+        addresses.push_back(tenant_address(t, TENANT_FLAGS));
+        values.push_back(32'h1);
+      end
+      expect_reads(addresses, values, "pending quanta at a reset: TENANT_FLAGS after the core reset");
+
+      // the reset emptied every list
+      foreach (group_used[g])
+        group_used[g] = 1'b0;
+      finish_run("reset_pending");
+    endtask
+
     // time-base reset alone (D11)
     longint now_values[$];
     longint now_issue[$];
@@ -4809,6 +4945,7 @@ module qsch_tb;
         "tenants": bench.run_tenants();
         "config": bench.run_config();
         "core_reset": bench.run_core_reset();
+        "reset_pending": bench.run_reset_pending();
         "ref_reset": bench.run_ref_reset();
         "both_resets": bench.run_both_resets();
         "random": bench.run_random();
