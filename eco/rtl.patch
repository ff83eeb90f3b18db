# ============================================================================
# rtl.patch  Duplicate tracks leave the seeding candidates
# ============================================================================

diff --git a/rtl/seed_match.sv b/rtl/seed_match.sv
index a308011..bca0b72 100644
--- a/rtl/seed_match.sv
+++ b/rtl/seed_match.sv
@@ -284,6 +284,7 @@ module seed_match (
     logic signed [19:0] phi_forward;
     logic signed [19:0] phi_backward;
     logic [7:0]         quality;
+    logic               duplicate;
     logic               in_window;
 
     assign phi_track    = 20'(signed'(scan_word[j][35:18]));
@@ -293,6 +294,7 @@ module seed_match (
     assign phi_limit    = signed'({2'b00, phi_window});
     assign cot_limit    = signed'({2'b00, cot_window});
     assign quality      = scan_word[j][61:54];
+    assign duplicate    = &quality;
 
     assign phi_above    = phi_track - phi_muon - phi_limit - 20'sd1;
     assign phi_below    = phi_muon - phi_track - phi_limit - 20'sd1;
@@ -304,6 +306,7 @@ module seed_match (
     assign in_window = phi_above[19] && phi_below[19]
                     && cot_above[19] && cot_below[19]
                     && (quality >= quality_min)
+                    && !duplicate
                     && ({1'b0, compare_row, 2'(j)} < seed_count);
 
     always_ff @(posedge clk) begin
