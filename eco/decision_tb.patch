--- a/tb/lublin_cfar_tb.sv
+++ b/tb/lublin_cfar_tb.sv
@@ -774,6 +774,20 @@
         send_entry(4);
         expect_entry(4);
         wait_done(60000, "targets beside the edge columns");
+
+        // Cells at both ends of the decision band, inner and edge, under A
+        // and B. An entry missing from the case files would be skipped
+        // without a record, so its absence fails the run.
+        if (record_count(5) == 0 || record_count(6) == 0)
+            fail("bench: no band entries 5 and 6 in the scenes case files");
+        send_entry(5);
+        expect_entry(5);
+        wait_done(60000, "band ends under A");
+
+        load_idle(CFG_B, "load B");
+        send_entry(6);
+        expect_entry(6);
+        wait_done(60000, "band ends under B");
     endtask
 
     // Whole-tile rate of the last tile, run with input always valid and output
@@ -1425,6 +1439,9 @@
     // Main
     // =========================================================================
 
+    // The case files of the patched model, beside the frozen ones
+    localparam string CASES = "build/eco_decision/src/tests/cases/";
+
     string test_name;
     string prefix;
     int    limit_cycles;
@@ -1433,13 +1450,19 @@
         if (!$value$plusargs("test=%s", test_name))
             test_name = "scenes";
         trace = $test$plusargs("trace");
-        prefix = {"tests/cases/", test_name};
-        $readmemh("tests/cases/configs.hex", config_memory);
+        prefix = {CASES, test_name};
+        $readmemh({CASES, "configs.hex"}, config_memory);
         $readmemh({prefix, "_pixels.hex"}, pixel_memory);
         $readmemh({prefix, "_records.hex"}, record_memory);
         $readmemh({prefix, "_index.hex"}, index_memory);
 
+        // Without the copy's case files every entry would be skipped
+        // without a record, so an empty index fails the run.
+        if (beat_count(0) == 0)
+            fail({"bench: no index entries in ", prefix, "_index.hex"});
+
         case (test_name)
+            "scenes":      limit_cycles = 350000;
             "workload":    limit_cycles = 250000;
             "config":      limit_cycles = 600000;
             "sweep_core":  limit_cycles = 400000;
