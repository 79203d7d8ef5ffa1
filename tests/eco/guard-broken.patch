--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -158,7 +158,7 @@
   );
     logic error;
     error = transfer_size != 3'd2 || flags == '0;
-    if (transfer_write && (flags[GROUP_DESC] || flags[GROUP_PUSH]) && queue_full) begin
+    if (transfer_write && flags[GROUP_PUSH] && queue_full) begin
       error = 1'b1;
     end
     if (transfer_write && (flags[GROUP_PUSH] || flags[GROUP_CMAP]) && core_reset) begin
