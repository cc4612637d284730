--- a/rtl/slice/slice_group_picker.sv
+++ b/rtl/slice/slice_group_picker.sv
@@ -145,7 +145,11 @@
   end
   assign deficit_index = (phase == 2'd0) ? s4_group : cfg_group;
   assign count_selected = group_count[count_index];
-  assign owner_selected = group_owner[owner_index];
+  // An index above the last group, which no write can make, reads the owner
+  // 16 groups below it, as the base's netlist does, so that a new synthesis
+  // and the base's frozen layout agree there too.
+  assign owner_selected = (32'(owner_index) < NUM_GROUPS) ? group_owner[owner_index] :
+                          group_owner[owner_index - GW'((1 << GW) - NUM_GROUPS)];
   assign deficit_selected = group_deficit[deficit_index];
   assign quantum_selected = group_quantum[cfg_group];
 
@@ -269,8 +273,17 @@
   end
 
   // a second-lane append still on its way to one of the tenant's groups counts too
-  assign early_clear = pull_q_valid && owned_any && !owned_twice && !owned_more && !(second_pending && owner_match[second_group_q]);
-  assign early_tenant = pull_q_tenant;
+  // Revision A1: a GROUP_CONFIG write, which lands at the end of phase 1 of a
+  // frame that has no pull, clears its group's old owner through the same port
+  // in that phase. The recompute of phase 2 sets the bit again where the old
+  // owner still has a listed group, so the slot's next pick, in phase 3, never
+  // names an owner whose bit the write has made stale.
+  logic owner_write;
+
+  assign owner_write = (group_config_write != '0);
+  assign early_clear = owner_write ||
+                       (pull_q_valid && owned_any && !owned_twice && !owned_more && !(second_pending && owner_match[second_group_q]));
+  assign early_tenant = owner_write ? owner_selected : pull_q_tenant;
 
   // group pick: deficit round robin
   logic [NUM_GROUPS-1:0] pick_positive;
