deliberate test bug: the in-use candidate takes every complete window without waiting for the templates to settle, as in releases 1.1 and 1.2
--- a/build/tfe-lp/src/rtl/tfe_hop_controller.sv	2026-12-25 22:06:14.011919489 +0000
+++ b/build/tfe-lp/src/rtl/tfe_hop_controller.sv	2026-12-25 22:06:14.088459844 +0000
@@ -294,7 +294,7 @@
     written       = '0;
     for (int m = 0; m < M; m++) begin
       mixer_inuse[m] = (cand_now[m] == inuse_q);
-      mixer_we[m]    = !mixer_inuse[m] | (prev_valid_q & window_settled_q);
+      mixer_we[m]    = !mixer_inuse[m] | prev_valid_q;
       for (int k = 0; k < CANDIDATES; k++) begin
         if (cand_now[m] == 5'(k)) begin
           mixer_pointer[m] = pointer_q[k];
@@ -327,7 +327,7 @@
       if (bist_busy || hop_take) begin
         prev_valid_q <= 1'b0;
       end else if (close_complete && (mixer_inuse != '0)) begin
-        prev_valid_q <= window_settled_q;
+        prev_valid_q <= 1'b1;
       end
     end
   end
