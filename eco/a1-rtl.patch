--- a/rtl/slice/slice_group_picker.sv
+++ b/rtl/slice/slice_group_picker.sv
@@ -269,8 +269,17 @@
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
