diff --git a/designs/qsch_slice.json b/designs/qsch_slice.json
index 96a75f6..b840f51 100644
--- a/designs/qsch_slice.json
+++ b/designs/qsch_slice.json
@@ -50,7 +50,9 @@
       "tb/qsch_tb.sv"
     ],
     "inc": [],
-    "data": [],
+    "data": [
+      "tests/cases/revb_bit_clear_sequence.txt"
+    ],
     "plusargs": [
       "+test=workload",
       "+test=single_slice,due_bank,double_update",
@@ -61,7 +63,7 @@
       "+test=tenants +seed=2",
       "+test=tenants +seed=4",
       "+test=config,config_reads",
-      "+test=core_reset,group_order",
+      "+test=debt,core_reset,group_order +sequence=tests/cases/revb_bit_clear_sequence.txt",
       "+test=ref_reset,both_resets",
       "+test=random,owner_moves,owned_pair +seed=1"
     ],
diff --git a/model/test_model.py b/model/test_model.py
index 3de501d..b94a41e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -463,5 +463,115 @@ class TimeKeeping(unittest.TestCase):
         self.assertEqual(block.now, 0)
 
 
+class DebtRevision(unittest.TestCase):
+    LARGE = 0
+    SMALL = range(1, 8)
+    CODE = 0x7F
+
+    def loaded(self, eco, control):
+        block = BlockModel(eco=eco)
+        block.config_write(SLICE0 + 0x1000 + 2 * 5, group_config(40, 2047))
+        for queue in (self.LARGE, *self.SMALL):
+            block.config_write(SLICE0 + queue, queue_param(0, self.CODE, 5))
+        block.config_write(SLICE0 + 0x2000, control)
+        return block
+
+    # one pull every frame, with the queue manager sending the next head after each record
+    def run_slice(self, block, pulls):
+        lengths = {self.LARGE: 2047, **{queue: 4 for queue in self.SMALL}}
+        for queue, length in lengths.items():
+            block.update(queue, length)
+        sequence = []
+        for _ in range(pulls):
+            block.advance(2)
+            record = block.pull(0)
+            if record is not None:
+                kind, fields = records.decode_record(record)
+                sequence.append((block.time.ticks, fields["queue"]))
+                block.update(fields["queue"], lengths[fields["queue"]])
+        return sequence
+
+    def test_bit_clear_keeps_the_base_sequence(self):
+        base = self.run_slice(self.loaded(False, 0x1), 4000)
+        self.assertEqual(self.run_slice(self.loaded(True, 0x1), 4000), base)
+        self.assertNotEqual(self.run_slice(self.loaded(True, 0x3), 4000), base)
+
+    def test_large_queue_gets_its_rate_and_stays_above_the_floor(self):
+        block = self.loaded(True, 0x3)
+        large = block.slices[0].queues[self.LARGE]
+        floor = 1 - buckets.MAX_LENGTH * QUEUE.byte_scale
+        lengths = {self.LARGE: 2047, **{queue: 4 for queue in self.SMALL}}
+        for queue, length in lengths.items():
+            block.update(queue, length)
+        ticks = []
+        lowest = 0
+        for _ in range(20000):
+            block.advance(2)
+            record = block.pull(0)
+            lowest = min(lowest, large.bytes)
+            self.assertGreaterEqual(large.bytes, floor)
+            if record is not None:
+                kind, fields = records.decode_record(record)
+                if fields["queue"] == self.LARGE:
+                    ticks.append(block.time.ticks)
+                block.update(fields["queue"], lengths[fields["queue"]])
+        self.assertLess(lowest, 0)
+        charged = (len(ticks) - 1) * 2047 * QUEUE.byte_scale
+        span = ticks[-1] - ticks[0]
+        tolerance = buckets.MAX_LENGTH * QUEUE.byte_scale + buckets.rate(self.CODE) * (buckets.REAPPEND_SLACK_TICKS + 2 + 32 + 4)
+        self.assertLessEqual(abs(charged - buckets.rate(self.CODE) * span), tolerance)
+
+    def test_debt_repays_exactly(self):
+        block = self.loaded(True, 0x3)
+        slice_ = block.slices[0]
+        large = slice_.queues[self.LARGE]
+        block.advance(200)
+        block.update(self.LARGE, 2047)
+        self.assertTrue(slice_.pull(40).hit)
+        self.assertEqual(large.bytes, 200 * buckets.rate(self.CODE) - 2047 * 256)
+        debt = large.bytes
+        block.update(self.LARGE, 2047)
+        result = slice_.pull(40)
+        self.assertTrue(result.refused)
+        self.assertEqual(result.wait, -((debt - 1) // buckets.rate(self.CODE)))
+        block.advance(100)
+        slice_.refresh(self.LARGE)
+        self.assertEqual(large.bytes, debt + 100 * buckets.rate(self.CODE))
+
+    def test_waits_by_rule(self):
+        self.assertEqual(buckets.wait_ticks(256, -1000, 0x35, 0x35, 10, debt_allowed=True), 26)
+        self.assertEqual(buckets.wait_ticks(256, 0, 0x35, 0x35, 10, debt_allowed=True), 1)
+        self.assertEqual(buckets.wait_ticks(256, 0, 0x35, 0x35, 10), 64)
+        self.assertEqual(buckets.wait_ticks(256, -1000, 0x35, 0x35, 10), 89)
+
+    def test_zero_length_needs_no_positive_bucket(self):
+        self.assertTrue(buckets.admitted(256, 0, 0x35, 0x35, 0, debt_allowed=True))
+        self.assertFalse(buckets.admitted(256, -1, 0x35, 0x35, 0, debt_allowed=True))
+
+    def test_parked_queue_keeps_its_base_wait(self):
+        block = self.loaded(True, 0x1)
+        slice_ = block.slices[0]
+        block.update(self.LARGE, 2047)
+        block.advance(10)
+        result = slice_.pull(40)
+        self.assertTrue(result.refused)
+        self.assertEqual(result.wait, 273 - 10)
+        due = slice_.queues[self.LARGE].due
+        block.config_write(SLICE0 + 0x2000, 0x3)
+        self.assertEqual(slice_.queues[self.LARGE].due, due)
+        block.advance(result.wait - 1)
+        self.assertEqual(slice_.queues[self.LARGE].place, "parked")
+        block.advance(1)
+        self.assertEqual(slice_.queues[self.LARGE].place, "listed")
+
+    def test_resets(self):
+        block = self.loaded(True, 0x3)
+        block.ref_reset(True)
+        block.ref_reset(False)
+        self.assertEqual(block.config_read(SLICE0 + 0x2000), 0x3)
+        block.core_reset()
+        self.assertEqual(block.config_read(SLICE0 + 0x2000), 0x1)
+
+
 if __name__ == "__main__":
     unittest.main()
diff --git a/tb/qsch_tb.sv b/tb/qsch_tb.sv
index 25cb254..30a7440 100644
--- a/tb/qsch_tb.sv
+++ b/tb/qsch_tb.sv
@@ -165,6 +165,8 @@ module qsch_tb;
   bit      slice_enabled[NUM_SLICES] = '{default: 0};
   longint  slice_enable_time[NUM_SLICES] = '{default: 0};
   bit      slice_refused[NUM_SLICES] = '{default: 0};
+  bit      slice_debt[NUM_SLICES] = '{default: 0};
+  bit      slice_debt_seen[NUM_SLICES] = '{default: 0};
 
   // tenant model
   bit [6:0] t_ops_code[NUM_TENANTS] = '{default: 0};
@@ -240,6 +242,12 @@ module qsch_tb;
   int      wait_worst_slice = '0;
   longint  wait_longest_cycles = '0;
 
+  // dispatch sequence digest
+  bit      digest_on = '0;
+  longint  digest_start = '0;
+  longint  digest_count = '0;
+  bit [63:0] digest_value = '0;
+
   // reset bookkeeping
   bit      core_in_reset = '0;
   int      edges_since_core_assert = '0;
@@ -331,6 +339,8 @@ module qsch_tb;
         slice_enabled[s] = 1'b1;
         slice_enable_time[s] = ready_cycles;
         slice_refused[s] = 1'b0;
+        slice_debt[s] = 1'b0;
+        slice_debt_seen[s] = 1'b0;
       end
       for (int t = 0; t < NUM_TENANTS; t++) begin
         t_ops_code[t] = 0;
@@ -444,6 +454,15 @@ module qsch_tb;
         if (slice_enabled[slice] != data[0])
           slice_enable_time[slice] = ready_cycles;
         slice_enabled[slice] = data[0];
+
+        // a charge can leave one command of debt, and the base bound holds again for windows after a clear lands
+        if (slice_debt[slice] && !data[1])
+          for (int q = slice * SLICE_QUEUES; q < (slice + 1) * SLICE_QUEUES; q++) begin
+            q_window[q] = 1'b0;
+            q_window_after[q] = ready_cycles + ENABLE_WINDOW;
+          end
+        slice_debt_seen[slice] = data[1];
+        slice_debt[slice] = data[1];
       end else if (offset == 16'h2001) begin
         if (data[1])
           slice_refused[slice] = 1'b0;
@@ -747,7 +766,8 @@ module qsch_tb;
           q_ops_start[queue] = 64'h3fff_ffff_ffff_ffff;
         end
         if (q_byte_code[queue] != 0 && window_step(q_byte_sum[queue], q_byte_start[queue], longint'(length) * QUEUE_UNIT,
-                                                  rate_per_tick(q_byte_code[queue]), QUEUE_BYTE_DEPTH, 0, tick))
+                                                  rate_per_tick(q_byte_code[queue]), QUEUE_BYTE_DEPTH,
+                                                  slice_debt_seen[slice] ? longint'(MAX_LENGTH) * QUEUE_UNIT : 0, tick))
           fail($sformatf("cycle %0d queue %0d exceeds byte rate code %02h", cycle, queue, q_byte_code[queue]));
         if (q_ops_code[queue] != 0 && window_step(q_ops_sum[queue], q_ops_start[queue], QUEUE_UNIT,
                                                  rate_per_tick(q_ops_code[queue]), QUEUE_OPS_DEPTH, 0, tick))
@@ -797,6 +817,8 @@ module qsch_tb;
         trace_groups.push_back(group);
       if (queue == trace_queue)
         trace_ticks.push_back(tick);
+      if (digest_on)
+        digest_fold(queue, tenant, length);
       if (slice == trace_slice) begin
         trace_record_cycles.push_back(cycle);
         trace_record_tenants.push_back(tenant);
@@ -2558,10 +2580,11 @@ module qsch_tb;
       expect_read(group_config_address(1, 17), 32'hffff_ffff, group_config_word(200, GROUP_QUANTUM_MIN), "group quantum clamp");
       expect_read(group_config_address(2, NUM_GROUPS - 1), 32'hffff_ffff, group_config_word(255, GROUP_QUANTUM_MAX), "group quantum at most");
       expect_read(group_config_address(3, 2), 32'hffff_ffff, group_config_word(7, GROUP_QUANTUM_MIN + 1), "group quantum one above the minimum");
-      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h0, "SLICE_CONTROL disabled, reserved bits");
+      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h2, "SLICE_CONTROL disabled, debt bit and reserved bits");
       write(slice_control_address(2), 32'hffff_ffff);
       settle();
-      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h1, "SLICE_CONTROL enabled, reserved bits");
+      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h3, "SLICE_CONTROL enabled, debt bit and reserved bits");
+      write(slice_control_address(2), 32'h1);
 
       // tenant flags and buckets follow a metered tenant
       expect_read(tenant_address(10, TENANT_FLAGS), 32'h4, 32'h0, "TENANT_FLAGS with no work");
@@ -4487,6 +4510,425 @@ module qsch_tb;
       finish_run("scrub_dispatch");
     endtask
 
+    // byte debt of the ECO revision
+    localparam int DEBT_SLICE = 1;
+    localparam int DEBT_GROUP = 5;
+    localparam int DEBT_OWNER = 40;
+    localparam int DEBT_LARGE = DEBT_SLICE * SLICE_QUEUES + 300;
+    localparam int DEBT_SMALL = DEBT_SLICE * SLICE_QUEUES + 301;
+    localparam int DEBT_SMALL_COUNT = 7;
+    localparam int DEBT_SMALL_LENGTH = 4;
+    localparam bit [6:0] DEBT_BYTE_CODE = 7'h7f;
+    localparam int DEBT_COMMANDS = 24;
+    localparam int DEBT_CLEAR_COMMANDS = 10;
+    localparam longint DEBT_FLOOR = 1 - longint'(MAX_LENGTH) * QUEUE_UNIT;
+    localparam longint NO_READ = 64'sh3fff_ffff_ffff_ffff;
+    localparam longint FNV_BASIS = 64'hcbf2_9ce4_8422_2325;
+    localparam longint FNV_PRIME = 64'h0000_0100_0000_01b3;
+
+    localparam int SWITCH_SLICE = 2;
+    localparam int SWITCH_GROUP = 6;
+    localparam int SWITCH_OWNER = 41;
+    localparam int SWITCH_LARGE = SWITCH_SLICE * SLICE_QUEUES + 400;
+    localparam int SWITCH_COUNT = 4;
+    localparam int SWITCH_SMALL = SWITCH_SLICE * SLICE_QUEUES + 404;
+
+    int debt_watched[$];
+    longint debt_lowest[int];
+    longint debt_previous[int];
+    longint debt_floor;
+    bit debt_watching;
+    bit debt_watch_busy;
+    bit debt_repay_check;
+
+    function automatic void digest_fold(int queue, int tenant, int length);
+      bit [63:0] word;
+      word = {20'(cycle - digest_start), 12'(queue), 8'(tenant), 11'(length), 13'd0};
+      for (int i = 0; i < 8; i++) begin
+        digest_value = digest_value ^ 64'(word[8 * i +: 8]);
+        digest_value = digest_value * FNV_PRIME;
+      end
+      digest_count++;
+    endfunction
+
+    // the timer wheel's wait, which divides by the largest power of two within the rate
+    function automatic longint wheel_wait(longint shortfall, bit [6:0] code);
+      int magnitude;
+      longint wait_ticks;
+      magnitude = code[3] ? 3 : (code[2] ? 2 : (code[1] ? 1 : 0));
+      wait_ticks = (shortfall >> (magnitude + int'(code[6:4]))) + 1;
+      return wait_ticks > PARK_CAP_TICKS ? PARK_CAP_TICKS : wait_ticks;
+    endfunction
+
+    task automatic debt_setup(int slice, int group, int owner, int large_first, int large_count, int small_first);
+      set_owner(slice, group, owner, GROUP_QUANTUM_MIN);
+      for (int i = 0; i < large_count; i++)
+        set_queue(large_first + i, group, 7'h00, DEBT_BYTE_CODE);
+      for (int i = 0; i < DEBT_SMALL_COUNT; i++)
+        set_queue(small_first + i, group, 7'h00, DEBT_BYTE_CODE);
+    endtask
+
+    task automatic load_small(int small_first);
+      for (int i = 0; i < DEBT_SMALL_COUNT; i++)
+        load_queue(small_first + i, -1, DEBT_SMALL_LENGTH, DEBT_SMALL_LENGTH);
+    endtask
+
+    // stored byte buckets of the watched queues, read every 32 cycles against the floor. With
+    // debt_repay_check a negative bucket may only rise, because the base rule charges no queue below zero
+    task automatic watch_buckets();
+      bit [31:0] data;
+      longint bucket;
+      int queue;
+      while (debt_watching) begin
+        foreach (debt_watched[i]) begin
+          queue = debt_watched[i];
+          read(queue_state_address(queue, 1'b0), data);
+          bucket = signed_field(longint'(data[23:0]), 24);
+          if (bucket < debt_lowest[queue])
+            debt_lowest[queue] = bucket;
+          if (bucket < debt_floor)
+            fail($sformatf("cycle %0d queue %0d byte bucket %0d below the floor %0d", cycle, queue, bucket, debt_floor));
+          if (debt_repay_check && debt_previous[queue] != NO_READ && bucket < 0 && bucket < debt_previous[queue])
+            fail($sformatf("cycle %0d queue %0d byte bucket fell from %0d to %0d with the debt bit clear", cycle, queue,
+                           debt_previous[queue], bucket));
+          debt_previous[queue] = bucket;
+        end
+        wait_cycles(32);
+      end
+      debt_watch_busy = 1'b0;
+    endtask
+
+    task automatic debt_watch_start(int queues[$], longint lowest_allowed);
+      debt_watched = queues;
+      foreach (queues[i]) begin
+        debt_lowest[queues[i]] = NO_READ;
+        debt_previous[queues[i]] = NO_READ;
+      end
+      debt_floor = lowest_allowed;
+      debt_repay_check = 1'b0;
+      debt_watching = 1'b1;
+      debt_watch_busy = 1'b1;
+      fork
+        watch_buckets();
+      join_none
+    endtask
+
+    // no read is left in flight, so that a reset can follow
+    task automatic debt_watch_stop();
+      debt_watching = 1'b0;
+      while (debt_watch_busy)
+        @(posedge clk_core);
+    endtask
+
+    task automatic wait_debt(int queue, longint timeout, string what);
+      longint start;
+      start = cycle;
+      while (debt_lowest[queue] >= 0 && cycle - start < timeout)
+        @(posedge clk_core);
+      if (debt_lowest[queue] >= 0)
+        fail($sformatf("cycle %0d %s: queue %0d never carried debt (lowest bucket %0d)", cycle, what, queue, debt_lowest[queue]));
+    endtask
+
+    task automatic wait_records(int count, longint timeout, string what);
+      longint start;
+      start = cycle;
+      while (trace_ticks.size() < count && cycle - start < timeout)
+        @(posedge clk_core);
+      if (trace_ticks.size() < count)
+        fail($sformatf("cycle %0d %s: %0d of %0d commands of queue %0d dispatched", cycle, what, trace_ticks.size(), count, trace_queue));
+    endtask
+
+    // Between two admissions the bytes charged differ from the refill by at most the largest bucket at an
+    // admission less the smallest after one: one maximum command, plus the refill over the re-append slack,
+    // the rounding of two waits, the list wait and the record latency at both ends
+    task automatic check_debt_rate(string what, bit judged);
+      longint rate;
+      longint span;
+      longint charged;
+      longint tolerance;
+      real measured;
+      rate = rate_per_tick(DEBT_BYTE_CODE);
+      span = trace_ticks[$] - trace_ticks[0];
+      charged = longint'(trace_ticks.size() - 1) * MAX_LENGTH * QUEUE_UNIT;
+      tolerance = longint'(MAX_LENGTH) * QUEUE_UNIT + rate * (PARK_SLACK_TICKS + 2 + METER_SLACK + 4);
+      measured = real'(charged) / real'(span);
+      $display("%s: large queue at %0.1f of %0d bytes (1/256 unit) per tick over %0d ticks, %0.2f%% of its rate, tolerance %0.2f%%",
+               what, measured, rate, span, 100.0 * measured / real'(rate), 100.0 * real'(tolerance) / real'(rate * span));
+      if (judged && (charged - rate * span > tolerance || rate * span - charged > tolerance))
+        fail($sformatf("%s: %0d charged in %0d ticks at %0d per tick, more than %0d apart", what, charged, span, rate, tolerance));
+    endtask
+
+    // with the bit clear, the dispatch sequence of the base revision
+    task automatic debt_sequence_part();
+      string path;
+      string line;
+      int file;
+      longint records;
+      bit [63:0] digest;
+      bit have_records;
+      bit have_digest;
+      debt_setup(DEBT_SLICE, DEBT_GROUP, DEBT_OWNER, DEBT_LARGE, 1, DEBT_SMALL);
+      write(slice_control_address(DEBT_SLICE), 32'h3);
+      write(slice_control_address(DEBT_SLICE), 32'h1);
+      settle();
+      expect_read(slice_control_address(DEBT_SLICE), 32'hffff_ffff, 32'h1, "SLICE_CONTROL with the debt bit cleared");
+      digest_on = 1'b1;
+      digest_start = cycle;
+      digest_value = FNV_BASIS;
+      digest_count = 0;
+      trace_queue = DEBT_LARGE;
+      trace_ticks.delete();
+      load_small(DEBT_SMALL);
+      load_queue(DEBT_LARGE, DEBT_CLEAR_COMMANDS, MAX_LENGTH, MAX_LENGTH);
+      debt_watch_start('{DEBT_LARGE}, 0);
+      wait_records(DEBT_CLEAR_COMMANDS, cycles_for_ticks(DEBT_CLEAR_COMMANDS * (2 * PARK_CAP_TICKS + PARK_SLACK_TICKS)), "debt sequence");
+      debt_watch_stop();
+      trace_queue = -1;
+      check_debt_rate("debt sequence", 1'b0);
+      finish_run("debt sequence");
+      digest_on = 1'b0;
+      $display("SEQUENCE records %0d digest %016h", digest_count, digest_value);
+      if ($test$plusargs("record"))
+        return;
+      if (!$value$plusargs("sequence=%s", path)) begin
+        fail("no recorded sequence of the base revision (+sequence=FILE)");
+        return;
+      end
+      file = $fopen(path, "r");
+      if (file == 0) begin
+        fail($sformatf("recorded sequence %s cannot be read", path));
+        return;
+      end
+      have_records = 1'b0;
+      have_digest = 1'b0;
+      while ($fgets(line, file) != 0) begin
+        if ($sscanf(line, "records %d", records) == 1)
+          have_records = 1'b1;
+        else if ($sscanf(line, "digest %h", digest) == 1)
+          have_digest = 1'b1;
+      end
+      $fclose(file);
+      if (!have_records || !have_digest)
+        fail($sformatf("recorded sequence %s has no records or digest line", path));
+      else if (records != digest_count || digest != digest_value)
+        fail($sformatf("dispatch sequence of %0d records, digest %016h, against %0d and %016h recorded on the base revision",
+                       digest_count, digest_value, records, digest));
+    endtask
+
+    // a large-block queue among small ones of its tenant, with the bit set
+    task automatic debt_rate_part();
+      bit [63:0] first_word;
+      bit [63:0] last_word;
+      longint elapsed;
+      longint expected;
+      longint stored;
+      debt_setup(DEBT_SLICE, DEBT_GROUP, DEBT_OWNER, DEBT_LARGE, 1, DEBT_SMALL);
+      write(slice_control_address(DEBT_SLICE), 32'h3);
+      settle();
+      for (int s = 0; s < NUM_SLICES; s++)
+        expect_read(slice_control_address(s), 32'hffff_ffff, (s == DEBT_SLICE) ? 32'h3 : 32'h1, "SLICE_CONTROL with the debt bit in one slice");
+      load_small(DEBT_SMALL);
+
+      // one command first, so that no later refill reaches the depth
+      load_queue(DEBT_LARGE, 1, MAX_LENGTH, MAX_LENGTH);
+      wait_dispatched(DEBT_LARGE, 4000, "debt, first command");
+      wait_cycles(40);
+      read_state_word(DEBT_LARGE, first_word);
+      debt_watch_start('{DEBT_LARGE}, DEBT_FLOOR);
+      trace_queue = DEBT_LARGE;
+      trace_ticks.delete();
+      load_queue(DEBT_LARGE, DEBT_COMMANDS, MAX_LENGTH, MAX_LENGTH);
+      wait_records(DEBT_COMMANDS, cycles_for_ticks(2 * DEBT_COMMANDS * PARK_CAP_TICKS), "debt rate");
+      debt_watch_stop();
+      trace_queue = -1;
+      if (debt_lowest[DEBT_LARGE] >= 0)
+        fail($sformatf("debt: queue %0d never carried debt (lowest bucket read %0d)", DEBT_LARGE, debt_lowest[DEBT_LARGE]));
+      check_debt_rate("debt rate", 1'b1);
+
+      // refills compose, so the last word follows from the first, the stamps and the charges
+      wait_cycles(40);
+      read_state_word(DEBT_LARGE, last_word);
+      elapsed = longint'(16'(last_word[53:38] - first_word[53:38]));
+      expected = signed_field(longint'(first_word[23:0]), 24) + elapsed * rate_per_tick(DEBT_BYTE_CODE) -
+                 longint'(DEBT_COMMANDS) * MAX_LENGTH * QUEUE_UNIT;
+      stored = signed_field(longint'(last_word[23:0]), 24);
+      $display("debt: byte bucket %0d after %0d commands in %0d ticks from %0d, lowest read %0d", stored, DEBT_COMMANDS, elapsed,
+               signed_field(longint'(first_word[23:0]), 24), debt_lowest[DEBT_LARGE]);
+      if (stored != expected)
+        fail($sformatf("debt: queue %0d byte bucket %0d after %0d commands and %0d ticks, expected %0d", DEBT_LARGE, stored,
+                       DEBT_COMMANDS, elapsed, expected));
+      finish_run("debt rate");
+    endtask
+
+    // the bit set while large queues are parked under the base rule, then cleared while they carry debt
+    task automatic debt_switch_part();
+      bit [63:0] word;
+      bit [31:0] now_word;
+      longint now_seq;
+      longint elapsed;
+      longint bucket;
+      longint wait_true;
+      longint remaining;
+      longint earliest[SWITCH_COUNT];
+      longint latest[SWITCH_COUNT];
+      longint records[SWITCH_COUNT];
+      bit parked[SWITCH_COUNT];
+      int count;
+      int queue;
+      longint start;
+      int queues[$];
+      debt_setup(SWITCH_SLICE, SWITCH_GROUP, SWITCH_OWNER, SWITCH_LARGE, SWITCH_COUNT, SWITCH_SMALL);
+      settle();
+      load_small(SWITCH_SMALL);
+      for (int i = 0; i < SWITCH_COUNT; i++) begin
+        load_queue(SWITCH_LARGE + i, -1, MAX_LENGTH, MAX_LENGTH);
+        queues.push_back(SWITCH_LARGE + i);
+      end
+      wait_ticks(600);
+
+      // A queue pending for 60 ticks with no record was pulled and refused. Its stored word gives the
+      // timer wheel's wait under the base rule, and the write goes in while one has 100 ticks of it left
+      count = 0;
+      for (int attempt = 0; attempt < 60 && count == 0; attempt++) begin
+        for (int i = 0; i < SWITCH_COUNT; i++) begin
+          queue = SWITCH_LARGE + i;
+          read_state_word(queue, word);
+          now_seq = read_issue(ADDR_NOW);
+          read_wait(now_seq, now_word);
+          bucket = signed_field(longint'(word[23:0]), 24);
+          parked[i] = pending(queue) && q_unsent[queue] == 0 && ticks - q_update_tick[queue] > 60 && ticks - q_record_tick[queue] > 60 &&
+                      bucket < longint'(MAX_LENGTH) * QUEUE_UNIT;
+          wait_true = ticks_to_reach(bucket, longint'(MAX_LENGTH) * QUEUE_UNIT, DEBT_BYTE_CODE);
+          elapsed = longint'(16'(now_word[15:0] - word[53:38]));
+          earliest[i] = read_issue_tick[now_seq] - elapsed + wheel_wait(longint'(MAX_LENGTH) * QUEUE_UNIT - bucket, DEBT_BYTE_CODE) - 4;
+          latest[i] = read_done_tick[now_seq] - elapsed + 2 * wait_true + PARK_SLACK_TICKS + METER_SLACK + 4;
+          remaining = earliest[i] - ticks;
+          if (parked[i] && remaining >= 100)
+            count++;
+          else
+            parked[i] = 1'b0;
+        end
+        if (count == 0)
+          wait_ticks(10);
+      end
+      if (count == 0) begin
+        fail("switch: no large queue found parked with 100 ticks left before the write");
+        finish_run("debt switch");
+        return;
+      end
+      for (int i = 0; i < SWITCH_COUNT; i++)
+        records[i] = rec_queue[SWITCH_LARGE + i];
+      send_urgent(beat_write(slice_control_address(SWITCH_SLICE), 32'h3));
+      wait_ingress_idle();
+      $display("switch: debt bit written at tick %0d with %0d large queues parked", ticks, count);
+      debt_watch_start(queues, DEBT_FLOOR);
+
+      // a parked queue keeps the wheel slot of the base rule, though its bucket is positive
+      start = cycle;
+      while (cycle - start < cycles_for_ticks(2 * PARK_CAP_TICKS)) begin
+        @(posedge clk_core);
+        for (int i = 0; i < SWITCH_COUNT; i++)
+          if (parked[i] && rec_queue[SWITCH_LARGE + i] != records[i]) begin
+            parked[i] = 1'b0;
+            $display("switch: parked queue %0d dispatched at tick %0d, base rule window %0d to %0d", SWITCH_LARGE + i,
+                     q_record_tick[SWITCH_LARGE + i], earliest[i], latest[i]);
+            if (q_record_tick[SWITCH_LARGE + i] < earliest[i])
+              fail($sformatf("switch: parked queue %0d dispatched at tick %0d, before its wheel slot under the base rule at %0d", SWITCH_LARGE + i,
+                             q_record_tick[SWITCH_LARGE + i], earliest[i]));
+            if (q_record_tick[SWITCH_LARGE + i] > latest[i])
+              fail($sformatf("switch: parked queue %0d dispatched at tick %0d, after the base bound %0d", SWITCH_LARGE + i,
+                             q_record_tick[SWITCH_LARGE + i], latest[i]));
+          end
+      end
+      for (int i = 0; i < SWITCH_COUNT; i++)
+        if (parked[i])
+          fail($sformatf("switch: parked queue %0d not dispatched after the write", SWITCH_LARGE + i));
+
+      // every large queue then runs on the new rule
+      for (int i = 0; i < SWITCH_COUNT; i++)
+        wait_debt(SWITCH_LARGE + i, cycles_for_ticks(2 * PARK_CAP_TICKS), "switch");
+      expect_read(slice_control_address(SWITCH_SLICE), 32'hffff_ffff, 32'h3, "SLICE_CONTROL after the debt bit was set under traffic");
+
+      // cleared while in debt, no queue is charged below zero once the write has landed
+      write(slice_control_address(SWITCH_SLICE), 32'h1);
+      wait_ingress_idle();
+      wait_cycles(ENABLE_WINDOW);
+      foreach (queues[i])
+        debt_previous[queues[i]] = NO_READ;
+      debt_repay_check = 1'b1;
+      for (int i = 0; i < SWITCH_COUNT; i++)
+        records[i] = rec_queue[SWITCH_LARGE + i];
+      wait_ticks(2 * PARK_CAP_TICKS);
+      for (int i = 0; i < SWITCH_COUNT; i++)
+        if (rec_queue[SWITCH_LARGE + i] == records[i])
+          fail($sformatf("switch: queue %0d not dispatched in %0d ticks after the debt bit was cleared", SWITCH_LARGE + i, 2 * PARK_CAP_TICKS));
+      debt_watch_stop();
+      expect_read(slice_control_address(SWITCH_SLICE), 32'hffff_ffff, 32'h1, "SLICE_CONTROL after the debt bit was cleared under traffic");
+      finish_run("debt switch");
+    endtask
+
+    // each reset alone with the bit set, in mid-traffic, and a beat in the first cycle after it
+    task automatic debt_resets_part();
+      longint records_before;
+      for (int s = 0; s < NUM_SLICES; s++)
+        write(slice_control_address(s), 32'h3);
+      debt_setup(DEBT_SLICE, DEBT_GROUP, DEBT_OWNER, DEBT_LARGE, 1, DEBT_SMALL);
+      settle();
+      load_small(DEBT_SMALL);
+      load_queue(DEBT_LARGE, -1, MAX_LENGTH, MAX_LENGTH);
+      debt_watch_start('{DEBT_LARGE}, DEBT_FLOOR);
+      wait_debt(DEBT_LARGE, cycles_for_ticks(2 * PARK_CAP_TICKS), "core reset");
+      debt_watch_stop();
+      $display("resets: core reset at tick %0d, lowest byte bucket read %0d", ticks, debt_lowest[DEBT_LARGE]);
+
+      // core reset, which clears the bit
+      pulse_core_reset(0.3, CORE_RESET_CYCLES);
+      write(slice_control_address(DEBT_SLICE), 32'h3);
+      wait_init("debt, core reset");
+      for (int s = 0; s < NUM_SLICES; s++)
+        expect_read(slice_control_address(s), 32'hffff_ffff, (s == DEBT_SLICE) ? 32'h3 : 32'h1,
+                    "SLICE_CONTROL after a core reset, written in the first cycle after it");
+      expect_read(queue_param_address(DEBT_LARGE), 32'hffff_ffff, 32'h0, "QUEUE_PARAM after a core reset");
+      expect_read(queue_state_address(DEBT_LARGE, 1'b0), 32'h00ff_ffff, 32'h0, "byte bucket after a core reset");
+
+      // debt again, then the time-base reset, which keeps the bit
+      debt_setup(DEBT_SLICE, DEBT_GROUP, DEBT_OWNER, DEBT_LARGE, 1, DEBT_SMALL);
+      settle();
+      load_small(DEBT_SMALL);
+      load_queue(DEBT_LARGE, -1, MAX_LENGTH, MAX_LENGTH);
+      debt_watch_start('{DEBT_LARGE}, DEBT_FLOOR);
+      wait_debt(DEBT_LARGE, cycles_for_ticks(2 * PARK_CAP_TICKS), "after the core reset");
+      records_before = rec_total;
+      $display("resets: time-base reset at tick %0d, lowest byte bucket read %0d", ticks, debt_lowest[DEBT_LARGE]);
+      @(posedge clk_ref);
+      #(even_ps(ref_period_ns * 0.3));
+      rst_ref_n = 1'b0;
+      #(even_ps(ref_period_ns * REF_RESET_CYCLES));
+      rst_ref_n = 1'b1;
+      write(slice_control_address(0), 32'h1);
+      expect_read(slice_control_address(0), 32'hffff_ffff, 32'h1, "a beat offered in the first cycle after a time-base reset");
+      expect_read(slice_control_address(DEBT_SLICE), 32'hffff_ffff, 32'h3, "SLICE_CONTROL kept through a time-base reset");
+      poll_read(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a time-base reset", 2000);
+      wait_ticks(PARK_CAP_TICKS);
+      if (rec_total == records_before)
+        fail("traffic stopped at a time-base reset with the debt bit set");
+      debt_watch_stop();
+      $display("resets: %0d records after the time-base reset, lowest byte bucket read %0d", rec_total - records_before,
+               debt_lowest[DEBT_LARGE]);
+      finish_run("debt resets");
+    endtask
+
+    // the base recording needs the first part alone
+    task automatic run_debt();
+      watchdog_limit = 160000;
+      debt_sequence_part();
+      if ($test$plusargs("record"))
+        return;
+      debt_rate_part();
+      debt_switch_part();
+      debt_resets_part();
+    endtask
+
   endclass
 
   bench_tasks bench = new;
@@ -4633,6 +5075,11 @@ module qsch_tb;
         "early_clear_tenants": bench.run_early_clear_tenants();
         "reset_listed_work": bench.run_reset_listed_work();
         "scrub_dispatch": bench.run_scrub_dispatch();
+        "debt": begin
+          if (i > 0)
+            bench.fail("debt must open its run, because the recorded sequence depends on the clock phases from power-up");
+          bench.run_debt();
+        end
         default: bench.fail($sformatf("unknown test %s", test_name));
       endcase
     end
