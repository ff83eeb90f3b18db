deliberate test bug: seed_match seeds duplicates again, as before the ECO, so the duplicate cases must fail

diff --git a/rtl/seed_match.sv b/rtl/seed_match.sv
index bca0b72..013e57d 100644
--- a/rtl/seed_match.sv
+++ b/rtl/seed_match.sv
@@ -306,7 +306,6 @@ module seed_match (
     assign in_window = phi_above[19] && phi_below[19]
                     && cot_above[19] && cot_below[19]
                     && (quality >= quality_min)
-                    && !duplicate
                     && ({1'b0, compare_row, 2'(j)} < seed_count);
 
     always_ff @(posedge clk) begin
