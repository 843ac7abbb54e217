diff -ruN a/rtl/tfe_hop_controller.sv b/rtl/tfe_hop_controller.sv
--- a/rtl/tfe_hop_controller.sv	2026-12-24 11:15:16.184243637 +0000
+++ b/rtl/tfe_hop_controller.sv	2026-12-24 12:49:08.650050848 +0000
@@ -257,7 +257,7 @@
   // Entries are read candidate by candidate, history index inner, one
   // address a cycle to all four stores. A write sequence or an AXI4-Lite
   // read stalls the pass, and a line start or BIST discards it.
-  localparam int TAG_STAGES = 8;
+  localparam int TAG_STAGES = 7;
 
   logic        pass_issue_q;
   logic        pass_alive_q;
@@ -386,12 +386,11 @@
   logic                    pass_clock_q;
   logic                    pass_clk;
   logic [PAIRS-1:0][31:0]  in_q;
-  logic [1:0][31:0]        pair_max_q;
-  logic [31:0]             lane_max_q;
-  logic [31:0]             run_q;
-  logic [31:0]             score_q;
-  logic [31:0]             best_score_q;
-  logic [31:0]             inuse_score_q;
+  logic [33:0]             lane_sum_q;
+  logic [37:0]             run_q;
+  logic [37:0]             score_q;
+  logic [37:0]             best_score_q;
+  logic [37:0]             inuse_score_q;
 
   logic                    score_valid_q;
   logic                    score_usable_q;
@@ -403,11 +402,14 @@
   logic                    ready_q;
   logic [4:0]              best_q;
 
-  logic [31:0]             entry_value;
-  logic [31:0]             run_max;
+  logic [33:0]             entry_value;
+  logic [37:0]             run_sum;
   logic                    eligible;
   logic                    better;
-  logic [38:0]             margin_score;
+  logic [2:0]              margin_q;
+  logic                    last_q;
+  logic                    compare_q;
+  logic [45:0]             margin_score;
   logic                    hop_result;
 
   // The gate is open in reset, so that the gated flops see the reset even
@@ -427,35 +429,36 @@
     .gated_clk   (pass_clk)
   );
 
-  // Transport, then the maximum over the eight lanes in two stages
+  // Transport, then the sum of the four pair values. Each store returns
+  // the larger lane of its pair.
   always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       in_q       <= '0;
-      pair_max_q <= '0;
-      lane_max_q <= '0;
+      lane_sum_q <= '0;
     end else begin
-      in_q          <= store_data;
-      pair_max_q[0] <= (in_q[1] > in_q[0]) ? in_q[1] : in_q[0];
-      pair_max_q[1] <= (in_q[3] > in_q[2]) ? in_q[3] : in_q[2];
-      lane_max_q    <= (pair_max_q[1] > pair_max_q[0]) ? pair_max_q[1] : pair_max_q[0];
+      in_q       <= store_data;
+      lane_sum_q <= 34'(in_q[0]) + 34'(in_q[1]) + 34'(in_q[2]) + 34'(in_q[3]);
     end
   end
 
-  // Running maximum over the history of one candidate. An entry beyond
-  // the valid count reads as 0, below every power.
-  localparam int LAST = TAG_STAGES - 1;
+  // Running sum over the history of one candidate. An entry beyond the
+  // valid count adds nothing. Each stored power is rounded down, so the
+  // sum starts at half a step for each of its 40 terms, which keeps small
+  // powers in their true ratio. 20 + 40 x (2^32 - 1) fits 38 bits.
+  localparam int LAST     = TAG_STAGES - 1;
+  localparam int ROUNDING = 20;
 
-  assign entry_value = tag_entry_q[LAST] ? lane_max_q : 32'd0;
-  assign run_max     = (tag_first_q[LAST] || (entry_value > run_q)) ? entry_value : run_q;
+  assign entry_value = tag_entry_q[LAST] ? lane_sum_q : 34'd0;
+  assign run_sum     = (tag_first_q[LAST] ? 38'(ROUNDING) : run_q) + {4'd0, entry_value};
 
   always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       run_q   <= '0;
       score_q <= '0;
     end else if (tag_valid_q[LAST]) begin
-      run_q <= run_max;
+      run_q <= run_sum;
       if (tag_last_q[LAST]) begin
-        score_q <= run_max;
+        score_q <= run_sum;
       end
     end
   end
@@ -475,6 +478,7 @@
       found_q        <= 1'b0;
       ready_q        <= 1'b0;
       best_q         <= '0;
+      last_q         <= 1'b0;
       eval_q         <= 1'b0;
     end else begin
       score_valid_q  <= tag_valid_q[LAST] & tag_last_q[LAST] & !pass_abort;
@@ -482,7 +486,8 @@
       score_filled_q <= tag_filled_q[LAST];
       score_full_q   <= tag_full_q[LAST];
       score_inuse_q  <= tag_inuse_q[LAST];
-      eval_q         <= score_valid_q & (score_cand_q == 5'(CANDIDATES - 1)) & !pass_abort;
+      last_q         <= score_valid_q & (score_cand_q == 5'(CANDIDATES - 1)) & !pass_abort;
+      eval_q         <= last_q & !pass_abort;
 
       if (pass_start) begin
         score_cand_q <= '0;
@@ -515,9 +520,24 @@
     end
   end
 
-  // Decision, applied at the next frame start
-  assign margin_score = {7'd0, best_score_q} << hop_margin;
-  assign hop_result   = hop_en & ready_q & found_q & (margin_score < {7'd0, inuse_score_q});
+  // Decision, applied at the next frame start. The in-use entries are
+  // powers of a difference of two windows, with twice the noise power of
+  // one window, so the best score is doubled before the margin. The
+  // comparison takes a cycle of its own, with a local copy of the margin,
+  // once the last score has been ranked.
+  assign margin_score = {8'd0, best_score_q} << ({1'b0, margin_q} + 4'd1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      margin_q  <= '0;
+      compare_q <= 1'b0;
+    end else begin
+      margin_q  <= hop_margin;
+      compare_q <= margin_score < {8'd0, inuse_score_q};
+    end
+  end
+
+  assign hop_result = hop_en & ready_q & found_q & compare_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/tb/tfe_model.sv	2026-12-24 11:15:16.186849203 +0000
+++ b/tb/tfe_model.sv	2026-12-24 12:49:08.650505891 +0000
@@ -831,18 +831,22 @@
       listen_count = 0;
     endfunction
 
+    function int unsigned pair_max(int unsigned a, int unsigned b);
+      return (a > b) ? a : b;
+    endfunction
+
     function void start_pass(regs_t regs);
-      int unsigned score [CANDIDATES];
+      longint      score [CANDIDATES];
       bit          usable [CANDIDATES];
       bit          ready;
       int          best;
       for (int k = 0; k < CANDIDATES; k++) begin
         usable[k] = cand_mask[k] && !excluded(regs.cand_step[k], learn_shift);
-        score[k]  = 0;
+        score[k]  = 20;
         for (int h = 0; h < hist_count[k]; h++)
-          for (int l = 0; l < LANES; l++)
-            if (spectrum[l][h * CANDIDATES + k] > score[k])
-              score[k] = spectrum[l][h * CANDIDATES + k];
+          for (int p = 0; p < LANES / 2; p++)
+            score[k] += longint'(pair_max(spectrum[2 * p][h * CANDIDATES + k],
+                                          spectrum[2 * p + 1][h * CANDIDATES + k]));
       end
       ready = hist_count[in_use] == HISTORY;
       best  = -1;
@@ -858,7 +862,7 @@
       pass_done    = 0;
       pass_best    = best;
       pass_hop     = hop_en && ready && best >= 0
-                     && ((longint'(score[best]) << hop_margin) < longint'(score[in_use]));
+                     && ((score[best] << (hop_margin + 1)) < score[in_use]);
     endfunction
 
   endclass
