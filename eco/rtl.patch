--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -196,6 +196,8 @@
     if (format3) begin
       invalid = invalid || prbs == 3'd3 || symbols < 4'd4 || symbols > 4'd14;
       invalid = invalid || !(dmrs == 3'd1 || dmrs == 3'd2 || dmrs == 3'd4);
+      // DMRS symbols against the length (ECO 2): one only on 4 symbols, four only on 10 or more
+      invalid = invalid || (dmrs == 3'd1 && symbols != 4'd4) || (dmrs == 3'd4 && symbols < 4'd10);
     end else begin
       invalid = invalid || symbols == 4'd0 || symbols > 4'd2;
     end
