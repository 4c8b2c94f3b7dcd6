deliberate test bug: the cells of slot 3 go to lane 0, six cycles after its
own, so a new cell meets a returning one at stage 0.

--- a/build/eco_decision/src/rtl/common/cfar_solve.v
+++ b/build/eco_decision/src/rtl/common/cfar_solve.v
@@ -140,7 +140,7 @@
                 .rst_n            (rst_n),
                 .rst_n_pin        (rst_n_pin),
                 .scan_en          (scan_en),
-                .entry_valid      (cumulant_valid & (cumulant_lane == lane)),
+                .entry_valid      (cumulant_valid & (cumulant_lane % 3 == lane)),
                 .entry_trigamma   (cumulant_trigamma),
                 .entry_base       (cumulant_base),
                 .entry_intensity  (cumulant_intensity),
