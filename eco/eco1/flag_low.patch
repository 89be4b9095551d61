diff -ru a/rtl/smp_egress.v b/rtl/smp_egress.v
--- a/rtl/smp_egress.v
+++ b/rtl/smp_egress.v
@@ -124,7 +124,7 @@
         overrange_held <= overrange;
     end
 
-    wire [63:0] record_head = {19'd0, result_ok & overrange_held, record_m,
+    wire [63:0] record_head = {19'd0, 1'b0, record_m,
                                result_ok ? metrics_spur : 12'd0,
                                record_log2n, 4'd0,
                                result_ok ? metrics_flags : 4'd0,
