diff -ru a/rtl/smp.v b/rtl/smp.v
--- a/rtl/smp.v
+++ b/rtl/smp.v
@@ -188,6 +188,7 @@
     wire        rbd_valid;
     wire [47:0] rbd_power;
     wire [11:0] rbd_bin;
+    wire        overrange;
 
     smp_engine #(
         .LANES (LANES)
@@ -217,7 +218,8 @@
         .rb_log2n   (rb_log2n),
         .rbd_valid  (rbd_valid),
         .rbd_power  (rbd_power),
-        .rbd_bin    (rbd_bin)
+        .rbd_bin    (rbd_bin),
+        .overrange  (overrange)
     );
 
     // ------------------------------------------------------------------------
@@ -283,6 +285,7 @@
         .identity       (identity),
         .record_log2n   (record_log2n),
         .record_m       (record_m),
+        .overrange      (overrange),
         .metrics_ready  (metrics_ready),
         .metrics_flags  (metrics_flags),
         .metrics_spur   (metrics_spur),
diff -ru a/rtl/smp_config.v b/rtl/smp_config.v
--- a/rtl/smp_config.v
+++ b/rtl/smp_config.v
@@ -551,6 +551,6 @@
     // Identity word
     // ------------------------------------------------------------------------
 
-    assign identity = {16'h534D, 16'h0000, 8'd16, 5'd0, powers_valid, twiddle_state, 8'h01, LANE_COUNT};
+    assign identity = {16'h534D, 16'h0000, 8'd16, 5'd0, powers_valid, twiddle_state, 8'h02, LANE_COUNT};
 
 endmodule
diff -ru a/rtl/smp_egress.v b/rtl/smp_egress.v
--- a/rtl/smp_egress.v
+++ b/rtl/smp_egress.v
@@ -28,6 +28,7 @@
     input  wire [63:0] identity,
     input  wire [3:0]  record_log2n,
     input  wire [11:0] record_m,
+    input  wire        overrange,
 
     input  wire        metrics_ready,
     input  wire [3:0]  metrics_flags,
@@ -114,7 +115,16 @@
 
     wire result_ok = (reply_status == ST_OK);
 
-    wire [63:0] record_head = {20'd0, record_m,
+    // Pipeline stage on the long wire from the loader, without reset or gate.
+    // Packets are served one at a time and a result leaves thousands of
+    // cycles after its last sample beat, so the held flag is settled here.
+    reg overrange_held;
+
+    always @(posedge clk) begin
+        overrange_held <= overrange;
+    end
+
+    wire [63:0] record_head = {19'd0, result_ok & overrange_held, record_m,
                                result_ok ? metrics_spur : 12'd0,
                                record_log2n, 4'd0,
                                result_ok ? metrics_flags : 4'd0,
diff -ru a/rtl/smp_engine.v b/rtl/smp_engine.v
--- a/rtl/smp_engine.v
+++ b/rtl/smp_engine.v
@@ -31,7 +31,8 @@
     input  wire [3:0]  rb_log2n,
     output wire        rbd_valid,
     output wire [47:0] rbd_power,
-    output wire [11:0] rbd_bin
+    output wire [11:0] rbd_bin,
+    output wire        overrange
 );
 
     genvar bank;
@@ -138,7 +139,8 @@
         .write_row  (load_row),
         .write_bank (load_bank),
         .word_even  (load_even),
-        .word_odd   (load_odd)
+        .word_odd   (load_odd),
+        .overrange  (overrange)
     );
 
     // ------------------------------------------------------------------------
diff -ru a/rtl/smp_loader.v b/rtl/smp_loader.v
--- a/rtl/smp_loader.v
+++ b/rtl/smp_loader.v
@@ -14,7 +14,8 @@
     output wire [7:0]  write_row,
     output wire [2:0]  write_bank,
     output reg  [47:0] word_even,
-    output reg  [47:0] word_odd
+    output reg  [47:0] word_odd,
+    output reg         overrange
 );
 
     reg  [9:0]  beat;
@@ -58,4 +59,26 @@
         word_odd <= {load_data[47], load_data[47:32], 7'd0, load_data[63], load_data[63:48], 7'd0};
     end
 
+    // ------------------------------------------------------------------------
+    // Full-scale flag
+    // ------------------------------------------------------------------------
+
+    // The word registers hold the last loaded beat, so the compares see
+    // each beat one cycle after its load, when first_held marks a record's
+    // first beat. The words keep the last beat until the next record loads
+    // and the first beat clears the flag, so neither register needs a
+    // reset. A rejected record leaves the flag stale and egress masks it.
+    wire full_scale_0 = (word_even[46:31] == 16'h7FFF) | (word_even[46:31] == 16'h8000);
+    wire full_scale_1 = (word_even[22:7] == 16'h7FFF) | (word_even[22:7] == 16'h8000);
+    wire full_scale_2 = (word_odd[46:31] == 16'h7FFF) | (word_odd[46:31] == 16'h8000);
+    wire full_scale_3 = (word_odd[22:7] == 16'h7FFF) | (word_odd[22:7] == 16'h8000);
+    wire full_scale_any = full_scale_0 | full_scale_1 | full_scale_2 | full_scale_3;
+
+    reg first_held;
+
+    always @(posedge clk) begin
+        first_held <= load_first;
+        overrange  <= full_scale_any | (overrange & ~first_held);
+    end
+
 endmodule
