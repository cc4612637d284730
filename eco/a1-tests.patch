diff --git a/designs/qsch_slice.json b/designs/qsch_slice.json
index 96a75f6..a0e1651 100644
--- a/designs/qsch_slice.json
+++ b/designs/qsch_slice.json
@@ -55,7 +55,7 @@
       "+test=workload",
       "+test=single_slice,due_bank,double_update",
       "+test=lists,update_burst,scrub_bank",
-      "+test=deficits,early_clear,early_clear_tenants",
+      "+test=deficits,early_clear,early_clear_tenants,owner_write_clear",
       "+test=metering",
       "+test=tenants,second_append_tenants,single_group,in_flight_update,paired_appends,reset_listed_work,scrub_dispatch",
       "+test=tenants +seed=2",
diff --git a/designs/qsch_top.json b/designs/qsch_top.json
index 3823dc6..78b05ad 100644
--- a/designs/qsch_top.json
+++ b/designs/qsch_top.json
@@ -67,7 +67,7 @@
       "+test=workload",
       "+test=single_slice,due_bank,double_update",
       "+test=lists,update_burst,scrub_bank",
-      "+test=deficits,early_clear,early_clear_tenants",
+      "+test=deficits,early_clear,early_clear_tenants,owner_write_clear",
       "+test=metering",
       "+test=tenants,second_append_tenants,single_group,in_flight_update,paired_appends,reset_listed_work,scrub_dispatch",
       "+test=tenants +seed=2",
diff --git a/model/qsch_slice.py b/model/qsch_slice.py
index e8cab54..233ebe2 100644
--- a/model/qsch_slice.py
+++ b/model/qsch_slice.py
@@ -84,6 +84,7 @@ class SliceModel:
         self.refused_code = False
         self.parked = []
         self.group_charge = None
+        self.skipped_owner = None
 
     # refill of one state word
 
@@ -292,6 +293,7 @@ class SliceModel:
             if code >= self.num_groups or address & 1:
                 return
             group = self.groups[code]
+            self.skipped_owner = group.owner
             group.owner = data & 0xFF
             group.quantum = max(data >> 8 & 0xFFF, MIN_GROUP_QUANTUM)
             return
diff --git a/model/qsch_top.py b/model/qsch_top.py
index 17b0a93..fc783dd 100644
--- a/model/qsch_top.py
+++ b/model/qsch_top.py
@@ -123,8 +123,15 @@ class BlockModel:
         tenant = self.tenants[number]
         return tenant.deficit > 0 or tenant.pending
 
+    # A group write clears its old owner's bit in time for the slot's next pick, which therefore
+    # passes over that tenant even where it keeps other listed groups, so that no pull is issued on
+    # a bit that the write has made stale.
     def pick_tenant(self, slot):
-        work = self.slices[slot].work()
+        slice_ = self.slices[slot]
+        work = slice_.work()
+        if slice_.skipped_owner is not None:
+            work &= ~(1 << slice_.skipped_owner)
+            slice_.skipped_owner = None
         with_work = [t for t in range(TENANTS) if work >> t & 1 and self.in_profile(t)]
         if not with_work:
             return None
diff --git a/model/test_model.py b/model/test_model.py
index 3de501d..437cf9f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -245,6 +245,67 @@ class GroupPick(unittest.TestCase):
         self.assertEqual(block.pull(0), records.command_record(4, 77, 10))
 
 
+class OwnerWrite(unittest.TestCase):
+    # tenants 5 and 6 of slice 0 served in turn, so that the slot's next pick would name tenant 5
+    def setUp(self):
+        self.block = BlockModel()
+
+    def load(self, owners):
+        block = self.block
+        for group, owner in owners.items():
+            block.config_write(SLICE0 + 0x1000 + 2 * group, group_config(owner, 2047))
+            for queue in range(4 * group, 4 * group + 4):
+                block.config_write(SLICE0 + queue, queue_param(0, 0, group))
+                block.update(queue, 10)
+
+    def picks(self, count):
+        tenants = []
+        for _ in range(count):
+            record = self.block.pull(0)
+            if record is None:
+                tenants.append(None)
+                continue
+            _, fields = records.decode_record(record)
+            tenants.append(fields["tenant"])
+            self.block.update(fields["queue"], 10)
+        return tenants
+
+    def test_old_owner_losing_its_last_group(self):
+        self.load({1: 5, 2: 6})
+        self.assertEqual(self.picks(2), [5, 6])
+        self.block.config_write(SLICE0 + 0x1002, group_config(6, 2047))
+        self.assertEqual(self.picks(3), [6, 6, 6])
+
+    def test_old_owner_keeping_a_group_misses_one_pick(self):
+        self.load({1: 5, 2: 6, 3: 5})
+        self.assertEqual(self.picks(2), [5, 6])
+        self.block.config_write(SLICE0 + 0x1002, group_config(6, 2047))
+        self.assertEqual(self.picks(3), [6, 5, 6])
+
+    def test_quantum_write_skips_the_owner_once(self):
+        self.load({1: 5, 2: 6})
+        self.assertEqual(self.picks(2), [5, 6])
+        self.block.config_write(SLICE0 + 0x1002, group_config(5, 3000))
+        self.assertEqual(self.picks(3), [6, 5, 6])
+
+    def test_only_candidate_loses_one_slot(self):
+        self.load({1: 5, 3: 5})
+        self.assertEqual(self.picks(1), [5])
+        self.block.config_write(SLICE0 + 0x1002, group_config(5, 3000))
+        self.assertEqual(self.picks(3), [None, 5, 5])
+
+    def test_other_slots_unaffected(self):
+        block = self.block
+        self.load({1: 5})
+        block.config_write(0x50000 + 0x1002, group_config(5, 2047))
+        block.config_write(0x50000 + 4, queue_param(0, 0, 1))
+        block.update(1024 + 4, 10)
+        block.config_write(0x50000 + 0x1002, group_config(5, 3000))
+        self.assertEqual(self.picks(1), [5])
+        self.assertIsNone(block.pull(1))
+        self.assertEqual(records.decode_record(block.pull(1))[1]["tenant"], 5)
+
+
 class LateGroupCharge(unittest.TestCase):
     def groups_taken(self, late):
         block = BlockModel(late_group_charge=late)
diff --git a/tb/qsch_tb.sv b/tb/qsch_tb.sv
index 25cb254..efe02e9 100644
--- a/tb/qsch_tb.sv
+++ b/tb/qsch_tb.sv
@@ -3971,6 +3971,201 @@ module qsch_tb;
       finish_run("early_clear_tenants");
     endtask
 
+    // Owner moves under load. In a slice a light tenant (commands of one unit) is the only eligible tenant of the slot,
+    // while a heavy tenant (maximum commands, the smallest quantum) has spent its deficit and keeps listed work. A write
+    // that takes a group from the eligible tenant must not cost the slice a second slot, and an old owner that keeps a
+    // listed group must be served again. The light group is group 0, where every queue starts.
+    localparam int SKIP_SLICES[2] = '{1, 3};
+    localparam int SKIP_SLICE_MASK = 4'b1010;
+    localparam int SKIP_LIGHT_GROUP = 0;
+    localparam int SKIP_SHARED_GROUP = 37;
+    localparam int SKIP_HEAVY_GROUP = 38;
+    localparam int SKIP_LIGHT_FIRST = 500;
+    localparam int SKIP_LIGHT_QUEUES = 16;
+    localparam int SKIP_SHARED_FIRST = 520;
+    localparam int SKIP_HEAVY_FIRST = 530;
+    localparam int SKIP_HEAVY_QUEUES = 4;
+    localparam int SKIP_ALONE_RECORDS = 3;
+    localparam int SKIP_RECORDS_AFTER = 3;
+    localparam longint SKIP_WAIT_CYCLES = 800;
+
+    // An update lands within a few frames, so a queue pending for that long is listed.
+    localparam longint SKIP_LISTED_CYCLES = 100;
+
+    function automatic int skip_light(int slice);
+      return 64 + 4 * slice;
+    endfunction
+
+    function automatic int skip_heavy(int slice);
+      return 65 + 4 * slice;
+    endfunction
+
+    function automatic int skip_spare(int slice);
+      return 66 + 4 * slice;
+    endfunction
+
+    // the last records of the slice all name the tenant, one in every slot, and another tenant has a listed queue
+    function automatic bit skip_alone(int tenant, int other_first, int other_count);
+      int size;
+      bit listed;
+      listed = 1'b0;
+      for (int q = other_first; q < other_first + other_count; q++)
+        if (pending(q) && ready_cycles - q_first_update[q] > SKIP_LISTED_CYCLES)
+          listed = 1'b1;
+      if (!listed)
+        return 1'b0;
+      size = trace_record_tenants.size();
+      if (size < SKIP_ALONE_RECORDS)
+        return 1'b0;
+      for (int i = size - SKIP_ALONE_RECORDS; i < size; i++) begin
+        if (trace_record_tenants[i] != tenant)
+          return 1'b0;
+        if (i > size - SKIP_ALONE_RECORDS && trace_record_cycles[i] - trace_record_cycles[i - 1] != 4)
+          return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    task automatic skip_move(int slice, int group, int old_owner, int new_owner, bit keeps, int other_first, int other_count,
+                             int phase, ref int phases_seen[2]);
+      longint start;
+      longint taken;
+      int taken_phase;
+      longint done_mark;
+      int gap_index;
+      int missing;
+      int served;
+      string kind;
+      kind = keeps ? "old owner keeps a group" : "old owner loses its last group";
+
+      // the old owner alone eligible, and another tenant listed
+      start = cycle;
+      while (!skip_alone(old_owner, other_first, other_count)) begin
+        @(posedge clk_core);
+        if (cycle - start > SKIP_WAIT_CYCLES) begin
+          fail($sformatf("owner write clear: slice %0d, tenant %0d never the only tenant served before the move of group %0d",
+                         slice, old_owner, group));
+          return;
+        end
+      end
+      while (trace_record_cycles.size() > SKIP_ALONE_RECORDS) begin
+        void'(trace_record_cycles.pop_front());
+        void'(trace_record_tenants.pop_front());
+      end
+
+      // the write's beat alone on the ingress, taken in the chosen cycle of the slice's frame
+      ingress_pause = 1'b1;
+      do begin
+        @(posedge clk_core);
+        #1;
+      end while ((beat_offered && !beat_taken_flag) || (cycle + 1 - trace_record_cycles[$]) % 4 != phase);
+      done_mark = beats_done;
+      send_urgent(beat_write(group_config_address(slice, group), group_config_word(new_owner, GROUP_QUANTUM_MIN)));
+      ingress_pause = 1'b0;
+      while (beats_done == done_mark) begin
+        @(posedge clk_core);
+        #1;
+      end
+      taken = cycle;
+      taken_phase = int'((taken - trace_record_cycles[$]) % 4);
+      phases_seen[keeps] |= 1 << taken_phase;
+
+      // the write's slot and the slots after it
+      start = cycle;
+      gap_index = -1;
+      while (gap_index < 0 || trace_record_cycles.size() < gap_index + SKIP_RECORDS_AFTER) begin
+        @(posedge clk_core);
+        for (int i = trace_record_cycles.size() - 1; i > 0 && gap_index < 0; i--)
+          if (trace_record_cycles[i] > taken && trace_record_cycles[i] - trace_record_cycles[i - 1] > 4)
+            gap_index = i;
+        if (cycle - start > 200) begin
+          fail($sformatf("owner write clear: slice %0d gave no slot to the write of group %0d", slice, group));
+          return;
+        end
+      end
+      missing = 0;
+      for (int i = 1; i < trace_record_cycles.size(); i++)
+        missing += int'((trace_record_cycles[i] - trace_record_cycles[i - 1]) / 4) - 1;
+      served = 0;
+      for (int i = gap_index; i < gap_index + SKIP_RECORDS_AFTER; i++)
+        if (trace_record_tenants[i] == old_owner)
+          served++;
+      $display("owner write clear: slice %0d, group %0d from tenant %0d to %0d (%s), beat in cycle %0d of the frame, next records for tenants %0d %0d %0d, %0d slots without a record",
+               slice, group, old_owner, new_owner, kind, taken_phase,
+               trace_record_tenants[gap_index], trace_record_tenants[gap_index + 1], trace_record_tenants[gap_index + 2], missing);
+      if (trace_record_tenants[gap_index - 1] != old_owner || trace_record_tenants[gap_index - 2] != old_owner)
+        fail($sformatf("owner write clear: slice %0d, tenant %0d was not the only tenant served up to the write of group %0d",
+                       slice, old_owner, group));
+      if (missing != 1)
+        fail($sformatf("owner write clear: slice %0d lost %0d slots besides the write's own after group %0d moved from tenant %0d (%s)",
+                       slice, missing - 1, group, old_owner, kind));
+      if (keeps && served == 0)
+        fail($sformatf("owner write clear: slice %0d, tenant %0d not served in the %0d slots after the write of group %0d, though it keeps a listed group",
+                       slice, old_owner, SKIP_RECORDS_AFTER, group));
+
+      // the records after the write's slot may show the next old owner alone
+      repeat (gap_index) begin
+        void'(trace_record_cycles.pop_front());
+        void'(trace_record_tenants.pop_front());
+      end
+    endtask
+
+    task automatic run_owner_write_clear();
+      int phases_seen[2];
+      int phase;
+      int slice;
+      int heavy;
+      int light;
+      watchdog_limit = 20000;
+      for (int k = 0; k < 2; k++) begin
+        slice = SKIP_SLICES[k];
+        set_owner(slice, SKIP_LIGHT_GROUP, skip_light(slice), GROUP_QUANTUM_MIN);
+        set_owner(slice, SKIP_SHARED_GROUP, skip_light(slice), GROUP_QUANTUM_MIN);
+        set_owner(slice, SKIP_HEAVY_GROUP, skip_heavy(slice), GROUP_QUANTUM_MIN);
+        for (int i = 0; i < SKIP_HEAVY_QUEUES; i++) begin
+          set_queue(slice * SLICE_QUEUES + SKIP_SHARED_FIRST + i, SKIP_SHARED_GROUP, 0, 0);
+          set_queue(slice * SLICE_QUEUES + SKIP_HEAVY_FIRST + i, SKIP_HEAVY_GROUP, 0, 0);
+        end
+      end
+
+      // a slice lands its writes in order, so the last one read back stands for all
+      for (int k = 0; k < 2; k++)
+        poll_read(queue_param_address(SKIP_SLICES[k] * SLICE_QUEUES + SKIP_HEAVY_FIRST + SKIP_HEAVY_QUEUES - 1), 32'h001f_ffff,
+                  queue_param_word(0, 0, SKIP_HEAVY_GROUP), "owner write clear: group of the last heavy queue", WRITE_LAND_CYCLES);
+      load_groups(SKIP_SLICE_MASK, SKIP_LIGHT_FIRST, SKIP_LIGHT_QUEUES, -1, 1, 1);
+      load_groups(SKIP_SLICE_MASK, SKIP_SHARED_FIRST, SKIP_HEAVY_QUEUES, -1, MAX_LENGTH, MAX_LENGTH);
+      load_groups(SKIP_SLICE_MASK, SKIP_HEAVY_FIRST, SKIP_HEAVY_QUEUES, -1, MAX_LENGTH, MAX_LENGTH);
+
+      // Each slice takes four moves with the beat in two cycles of its frame, so that every kind of move sees every
+      // cycle. A round started in one slot gives the heavy tenant of the other slice a quantum, but only a slot without
+      // an eligible tenant starts one, and the light tenant of the other slice stays eligible. The spare tenant has no
+      // deficit when it gets the light group, and the heavy tenant is alone eligible for about 16 slots after the round
+      // that the return of the light group starts.
+      phases_seen = '{0, 0};
+      for (int k = 0; k < 2; k++) begin
+        slice = SKIP_SLICES[k];
+        heavy = slice * SLICE_QUEUES + SKIP_HEAVY_FIRST;
+        light = slice * SLICE_QUEUES + SKIP_LIGHT_FIRST;
+        trace_record_cycles.delete();
+        trace_record_tenants.delete();
+        trace_slice = slice;
+        phase = 2 * k;
+        skip_move(slice, SKIP_SHARED_GROUP, skip_light(slice), skip_heavy(slice), 1'b1, heavy, SKIP_HEAVY_QUEUES, phase, phases_seen);
+        skip_move(slice, SKIP_LIGHT_GROUP, skip_light(slice), skip_spare(slice), 1'b0, heavy, SKIP_HEAVY_QUEUES, phase, phases_seen);
+        phase = 2 * k + 1;
+        skip_move(slice, SKIP_LIGHT_GROUP, skip_spare(slice), skip_light(slice), 1'b0, heavy, SKIP_HEAVY_QUEUES, phase, phases_seen);
+        skip_move(slice, SKIP_SHARED_GROUP, skip_heavy(slice), skip_light(slice), 1'b1, light, SKIP_LIGHT_QUEUES, phase, phases_seen);
+        trace_slice = -1;
+      end
+      if (phases_seen[0] != 4'hf || phases_seen[1] != 4'hf)
+        fail($sformatf("owner write clear: beats taken in cycles %04b of the frame for moves that take the last group and %04b for the others, all four expected",
+                       phases_seen[0], phases_seen[1]));
+      stop_groups(SKIP_SLICE_MASK, SKIP_LIGHT_FIRST, SKIP_LIGHT_QUEUES);
+      stop_groups(SKIP_SLICE_MASK, SKIP_SHARED_FIRST, SKIP_HEAVY_QUEUES);
+      stop_groups(SKIP_SLICE_MASK, SKIP_HEAVY_FIRST, SKIP_HEAVY_QUEUES);
+      finish_run("owner_write_clear");
+    endtask
+
     // Every tenant gets one queue in a group of its own, appended by the second update lane beside an update that only
     // replaces the head length of a listed queue. Each tenant's work bit must rise, so that its queue leaves.
     localparam int SECOND_TENANTS = 32;
@@ -4630,6 +4825,7 @@ module qsch_tb;
         "paired_appends": bench.run_paired_appends();
         "owner_moves": bench.run_owner_moves();
         "owned_pair": bench.run_owned_pair();
+        "owner_write_clear": bench.run_owner_write_clear();
         "early_clear_tenants": bench.run_early_clear_tenants();
         "reset_listed_work": bench.run_reset_listed_work();
         "scrub_dispatch": bench.run_scrub_dispatch();
