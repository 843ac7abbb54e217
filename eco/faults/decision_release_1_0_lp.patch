deliberate test bug: release 1.0's hop decision (largest pair value, unscaled in-use score) in release 1.3's copy of the hop controller, with its ports and pipeline kept
--- a/build/tfe-lp/src/rtl/tfe_hop_controller.sv	2026-12-25 22:06:14.011919489 +0000
+++ b/build/tfe-lp/src/rtl/tfe_hop_controller.sv	2026-12-25 22:06:14.027371718 +0000
@@ -542,7 +542,8 @@
       lane_sum_q <= '0;
     end else begin
       in_q       <= store_data;
-      lane_sum_q <= 34'(in_q[0]) + 34'(in_q[1]) + 34'(in_q[2]) + 34'(in_q[3]);
+      lane_sum_q <= 34'(((in_q[1] > in_q[0]) ? in_q[1] : in_q[0]) > ((in_q[3] > in_q[2]) ? in_q[3] : in_q[2])
+                        ? ((in_q[1] > in_q[0]) ? in_q[1] : in_q[0]) : ((in_q[3] > in_q[2]) ? in_q[3] : in_q[2]));
     end
   end
 
@@ -554,7 +555,7 @@
   localparam int ROUNDING = 20;
 
   assign entry_value = tag_entry_q[LAST] ? lane_sum_q : 34'd0;
-  assign run_sum     = (tag_first_q[LAST] ? 38'(ROUNDING) : run_q) + {4'd0, entry_value};
+  assign run_sum     = (tag_first_q[LAST] || ({4'd0, entry_value} > run_q)) ? {4'd0, entry_value} : run_q;
 
   always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -630,7 +631,7 @@
   // one window, so the best score is doubled before the margin. The
   // comparison takes a cycle of its own, with a local copy of the margin,
   // once the last score has been ranked.
-  assign margin_score = {8'd0, best_score_q} << ({1'b0, margin_q} + 4'd1);
+  assign margin_score = {8'd0, best_score_q} << margin_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
