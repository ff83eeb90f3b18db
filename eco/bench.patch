# ============================================================================
# bench.patch  Testbench run of the duplicate cases
# ============================================================================

diff --git a/design.json b/design.json
index 2faf0c0..ce0af2d 100644
--- a/design.json
+++ b/design.json
@@ -46,6 +46,7 @@
       "+test=random +seed=2",
       "+test=boundaries",
       "+test=hazards",
+      "+test=duplicates",
       "+test=coefficients",
       "+test=ring",
       "+test=reset_core +start=ring_core +verilator+rand+reset+2 +verilator+seed+2",
diff --git a/tb/matcher_tb.sv b/tb/matcher_tb.sv
index 0c2ddd7..b241e81 100644
--- a/tb/matcher_tb.sv
+++ b/tb/matcher_tb.sv
@@ -1740,6 +1740,13 @@ module matcher_tb;
         run_case("thresholds_a", 1'b1);
         run_case("thresholds_b", 1'b1);
       end
+      "duplicates": begin
+        run_case("duplicates", 1'b1);
+        run_case("duplicates_late", 1'b1);
+        run_case("quality_min_254", 1'b1);
+        run_case("quality_min_255", 1'b1);
+        run_case("compare_edges", 1'b1);
+      end
       "ring":         test_ring();
       "reset_core":   test_reset_core();
       "reset_ring":   test_reset_ring();
