# ============================================================================
# documents.patch  Duplicate rule in the interface and specification
# ============================================================================

diff --git a/doc/interface.rst b/doc/interface.rst
index 566a50f..ab8c328 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -75,7 +75,7 @@ Bits         Field      Type    Use
 [35:18]      phi0       signed  phi at the beam line, residual r1 and phi window
 [53:36]      cot        signed  cot theta, residual r2 and cot window
 [71:54]      z0         signed  z0, residual r3
-[79:72]      quality    uint    compared with QUALITY_MIN
+[79:72]      quality    uint    compared with QUALITY_MIN, 255 marks a duplicate
 [87:80]      crossing   uint    bunch crossing number, modulo 256
 [127:88]     reserved            unread, kept for the track finder's own use
 ===========  =========  ======  ================================================
@@ -180,12 +180,20 @@ no tracks if the entry's tag differs from the muon's crossing number, if
 the entry is expired, or if the muon has fewer than three valid stations.
 Otherwise it scans the seed words of slots 0 to count-1, four slots a cycle.
 
-A track is a candidate when all three conditions hold, with the differences
+A track is a candidate when all four conditions hold, with the differences
 taken at 19 bits so that they never wrap:
 
 * ``|phi0 - phi_vertex| <= PHI_WINDOW``
 * ``|cot_track - cot_muon| <= COT_WINDOW``
 * ``quality >= QUALITY_MIN``
+* ``quality`` is not 255
+
+The track finder marks a track that it has merged into another with
+quality 255 and goes on sending it. Such a duplicate is never a
+candidate, whatever QUALITY_MIN holds, so with QUALITY_MIN at 255 no track
+is a candidate. A duplicate is still captured, stored, numbered as a slot
+and counted like any other track, and it can make a later track of its
+crossing the seventeenth.
 
 The two candidates with the smallest ``|phi0 - phi_vertex|`` are selected,
 and of equal differences the lower slot wins. The best candidate forms
@@ -207,6 +215,12 @@ unmatched record. A restart captured ten or more edges after the muon's
 capture edge does not change the record. Between those, either outcome can
 occur.
 
+A duplicate captured after the muon's capture edge is never seeded,
+whether or not the scan sees it. It still acts like any other track
+through the restart, age and overflow rules (sections 3.2, 5.1 and 9.3).
+It can restart the muon's count entry, clear the entry's age or be dropped
+as the seventeenth track, and each of these can change the muon's record.
+
 6. Residuals
 ============
 
diff --git a/doc/specification.rst b/doc/specification.rst
index d45f850..0971d8d 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -810,7 +810,7 @@ Result records are compared with the reference model's, through cases
 that the model's case generator writes, or with records that the
 testbench builds for its own stimulus. The ring output is compared word by
 word with the forwarding rule. The sign-off command runs the
-testbench once for each entry of the bench list, which holds eleven runs.
+testbench once for each entry of the bench list, which holds twelve runs.
 A second build of the same testbench, listed as an extra bench of the
 sign-off configuration, adds a watch on every clock gate and runs
 ``scan_open`` alone. It counts for coverage and mutants, but not at a
