deliberate test bug: the decision compares the cut with the unrounded
log-threshold again, as in release 1.5, so the cells at the ends of the
band decide 0 and the scenes run of the ECO testbench must fail.

--- a/build/eco_decision/src/rtl/common/cfar_threshold.v
+++ b/build/eco_decision/src/rtl/common/cfar_threshold.v
@@ -146,7 +146,7 @@
 
     // The cell exceeds the threshold that its record carries, so that a
     // decision can be recomputed from the record's own fields.
-    wire               exceeds = intensity_scaled > $signed({log_threshold, 6'd0});
+    wire               exceeds = intensity_scaled > threshold;
     wire               decision = exceeds & (~collect_edge | cfg_edge_decide);
     wire               record_clk;
 
