deliberate test bug: lanes 0 and 2 both take the cells of slots 0 and 2, and
lanes 1 and 3 those of slots 1 and 3, so two lanes hand a result to the
threshold unit in one cycle.

--- a/build/eco_decision/src/rtl/common/cfar_solve.v
+++ b/build/eco_decision/src/rtl/common/cfar_solve.v
@@ -140,7 +140,7 @@
                 .rst_n            (rst_n),
                 .rst_n_pin        (rst_n_pin),
                 .scan_en          (scan_en),
-                .entry_valid      (cumulant_valid & (cumulant_lane == lane)),
+                .entry_valid      (cumulant_valid & (cumulant_lane[0] == lane % 2)),
                 .entry_trigamma   (cumulant_trigamma),
                 .entry_base       (cumulant_base),
                 .entry_intensity  (cumulant_intensity),
