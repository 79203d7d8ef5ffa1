--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -242,9 +242,9 @@
   // A push refused for a full queue or for the core reset is not checked,
   // because its slot then holds a queued descriptor or moves with the reset.
   assign bus_full = desc_count[1] || (desc_count[0] && desc_push);
-  assign bus_refused = hwrite && bus_group[GROUP_PUSH] && hsize == 3'd2 && !bus_full && !core_in_reset
+  assign bus_refused = hwrite && bus_group[GROUP_PUSH] && hsize == 3'd2 && !core_in_reset
                        && out_of_range;
-  assign held_refused = write && group[GROUP_PUSH] && size == 3'd2 && !desc_count[1] && !core_in_reset
+  assign held_refused = write && group[GROUP_PUSH] && size == 3'd2 && !core_in_reset
                         && out_of_range;
 
   assign bus_error = transfer_error(bus_group, hsize, hwrite, bus_full,
