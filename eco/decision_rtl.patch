--- a/rtl/common/cfar_threshold.v
+++ b/rtl/common/cfar_threshold.v
@@ -141,10 +141,13 @@
     wire signed [23:0] entry_scaled = {{2{collect_entry[15]}}, collect_entry, 6'd0};
     wire signed [23:0] threshold = scale + entry_scaled;
     wire signed [23:0] intensity_scaled = {4'd0, collect_intensity, 4'd0};
-    wire               exceeds = intensity_scaled > threshold;
-    wire               decision = exceeds & (~collect_edge | cfg_edge_decide);
     wire [15:0]        log_scale = saturate(scale);
     wire [15:0]        log_threshold = saturate(threshold);
+
+    // The cell exceeds the threshold that its record carries, so that a
+    // decision can be recomputed from the record's own fields.
+    wire               exceeds = intensity_scaled > $signed({log_threshold, 6'd0});
+    wire               decision = exceeds & (~collect_edge | cfg_edge_decide);
     wire               record_clk;
 
     cfar_clock_gate u_record_gate (
