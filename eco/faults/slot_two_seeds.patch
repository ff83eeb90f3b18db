deliberate test bug: compare slot 2 seeds duplicates, the other three slots do not

diff --git a/rtl/seed_match.sv b/rtl/seed_match.sv
index bca0b72..80d29f9 100644
--- a/rtl/seed_match.sv
+++ b/rtl/seed_match.sv
@@ -306,7 +306,7 @@ module seed_match (
     assign in_window = phi_above[19] && phi_below[19]
                     && cot_above[19] && cot_below[19]
                     && (quality >= quality_min)
-                    && !duplicate
+                    && (!duplicate || j == 2)
                     && ({1'b0, compare_row, 2'(j)} < seed_count);
 
     always_ff @(posedge clk) begin
