deliberate test bug: the in-use mixer takes the sense phase without its pair offset, as in releases 1.1 and 1.2
--- a/build/tfe-lp/src/rtl/tfe_top.sv	2026-12-25 22:06:14.012018345 +0000
+++ b/build/tfe-lp/src/rtl/tfe_top.sv	2026-12-25 22:06:14.060118161 +0000
@@ -261,7 +261,7 @@
   );
 
   // The in-use mixer takes the sense phase plus its pair offset.
-  assign follow_phase_s3 = sense_phase_s3 + follow_offset_s3;
+  assign follow_phase_s3 = sense_phase_s3;
 
   for (genvar m = 0; m < M; m++) begin : g_listen
     logic [7:0]  exc_phase_unused;
