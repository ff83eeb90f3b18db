deliberate test bug: the duplicate detect leaves out quality bit 0, so a track of quality 254 is lost

diff --git a/rtl/seed_match.sv b/rtl/seed_match.sv
index bca0b72..798436a 100644
--- a/rtl/seed_match.sv
+++ b/rtl/seed_match.sv
@@ -294,7 +294,7 @@ module seed_match (
     assign phi_limit    = signed'({2'b00, phi_window});
     assign cot_limit    = signed'({2'b00, cot_window});
     assign quality      = scan_word[j][61:54];
-    assign duplicate    = &quality;
+    assign duplicate    = &quality[7:1];
 
     assign phi_above    = phi_track - phi_muon - phi_limit - 20'sd1;
     assign phi_below    = phi_muon - phi_track - phi_limit - 20'sd1;
