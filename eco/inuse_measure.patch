diff -ruN a/rtl/tfe_hop_controller.sv b/rtl/tfe_hop_controller.sv
--- a/rtl/tfe_hop_controller.sv	2026-12-25 21:37:01.158726397 +0000
+++ b/rtl/tfe_hop_controller.sv	2026-12-25 22:32:25.586688941 +0000
@@ -20,12 +20,15 @@
   input  logic                                trk_frame_start_s2,
   input  logic                                trk_lst_close_s2,
   input  logic                                trk_lst_complete_s2,
+  input  logic                                trk_err_s2,
+  input  logic [1:0]                          primed,
 
   // registers
   input  logic                                hop_en,
   input  logic [2:0]                          hop_margin,
   input  logic [CANDIDATES-1:0]               cand_mask,
   input  logic [2:0]                          learn_shift,
+  input  logic [4:0]                          listen_lines,
   input  logic [4:0]                          sense_init,
   input  logic [CANDIDATES-1:0][23:0]         cand_step,
   input  logic                                spec_rd_start,
@@ -37,6 +40,7 @@
   output logic                                lst_start_s3,
   output logic [LISTEN_MIXERS-1:0][23:0]      lst_step_s3,
   output logic [LISTEN_MIXERS-1:0]            lst_use_sense_s3,
+  output logic [23:0]                         follow_offset_s3,
   output logic [4:0]                          inuse_s3,
   output logic                                hop_now_s3,
   output logic [15:0]                         hop_count,
@@ -156,6 +160,61 @@
     end
   end
 
+  // ================================================================
+  // Phase offset of the in-use mixer
+  // ================================================================
+
+  // Positions p and p + D hold the same channel, D = 2^s, and their sense
+  // phases differ by D x step. The first sample of each such pair is mixed
+  // a half turn plus 2D x step ahead, which cancels the pair's terms at
+  // twice the sense frequency. s from 4 to 8 is chosen for the largest
+  // sin(2 pi D step / 2^24) magnitude, so that the pair's own frequency
+  // outweighs its side lines. The choice lags the step by one cycle,
+  // which only the unsettled first window after a step change sees.
+  logic [4:0]        block_pos_q;
+  logic [2:0]        pair_shift_q;
+  logic [4:0][22:0]  pair_distance;
+  logic [2:0]        pair_best;
+  logic [23:0]       pair_offset;
+  logic              pair_first;
+
+  always_comb begin
+    for (int s = 4; s <= 8; s++) begin
+      logic [22:0] half_turn;
+      half_turn            = 23'(sense_step_q << s);
+      pair_distance[s - 4] = half_turn[22] ? half_turn - 23'h400000 : 23'h400000 - half_turn;
+    end
+    pair_best = 3'd4;
+    for (int s = 7; s >= 4; s--) begin
+      if (pair_distance[s - 4] < pair_distance[pair_best]) begin
+        pair_best = 3'(s - 4);
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_pos_q  <= '0;
+      pair_shift_q <= 3'd4;
+    end else begin
+      block_pos_q  <= trk_pos_s2[8:4];
+      pair_shift_q <= pair_best;
+    end
+  end
+
+  always_comb begin
+    case (pair_shift_q)
+      3'd0:    pair_offset = {sense_step_q[18:0], 5'd0};
+      3'd1:    pair_offset = {sense_step_q[17:0], 6'd0};
+      3'd2:    pair_offset = {sense_step_q[16:0], 7'd0};
+      3'd3:    pair_offset = {sense_step_q[15:0], 8'd0};
+      default: pair_offset = {sense_step_q[14:0], 9'd0};
+    endcase
+  end
+
+  assign pair_first       = !block_pos_q[pair_shift_q];
+  assign follow_offset_s3 = pair_first ? {~pair_offset[23], pair_offset[22:0]} : 24'd0;
+
   assign sense_step_s3    = sense_step_q;
   assign trk_first_s3     = first_q;
   assign lst_start_s3     = lst_start_q;
@@ -182,14 +241,61 @@
   logic [CANDIDATES-1:0]      written;
   logic [CANDIDATES-1:0]      hop_clear;
 
-  // The in-use candidate is written only as a difference, which needs the
-  // previous sums.
+  // Settling of the templates
+  // After priming, a hop or a change of the step, LEARN_SHIFT or
+  // LISTEN_LINES the templates and windows still carry the old excitation,
+  // which fades by 2^-k a line, k = LEARN_SHIFT + 1. The in-use candidate
+  // takes only windows that start 2^(k+4) line starts later, counted
+  // without a line-sync error. A shadow copy lands at the end of the
+  // frame start's cycle, so its change is seen one cycle later and also
+  // unsettles the window that the frame start opened.
+  logic [12:0]                settle_q;
+  logic                       window_settled_q;
+  logic [2:0]                 learn_shift_q;
+  logic [4:0]                 listen_lines_q;
+  logic                       settled;
+  logic                       all_primed;
+  logic                       step_change;
+  logic                       shadow_change;
+  logic                       settle_clear;
+
+  assign all_primed    = (primed == 2'b11);
+  assign settled       = (settle_q >> ({1'b0, learn_shift} + 4'd5)) != 13'd0;
+  assign step_change   = (trk_first_s2 | trk_frame_start_s2) & (step_selected != sense_step_q);
+  assign shadow_change = (learn_shift != learn_shift_q) | (listen_lines != listen_lines_q);
+  assign settle_clear  = !all_primed | hop_take | step_change | shadow_change | (trk_line_start_s2 & trk_err_s2);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settle_q         <= '0;
+      window_settled_q <= 1'b0;
+      learn_shift_q    <= 3'd5;
+      listen_lines_q   <= 5'd3;
+    end else begin
+      learn_shift_q  <= learn_shift;
+      listen_lines_q <= listen_lines;
+      if (settle_clear) begin
+        settle_q <= '0;
+      end else if (trk_line_start_s2 && !settled) begin
+        settle_q <= settle_q + 13'd1;
+      end
+      if (trk_lst_close_s2 || trk_first_s2) begin
+        window_settled_q <= settled & !settle_clear;
+      end else if (shadow_change) begin
+        window_settled_q <= 1'b0;
+      end
+    end
+  end
+
+  // The in-use candidate is written only as a difference of two settled
+  // windows, and whatever clears the settle count also drops its previous
+  // sums.
   always_comb begin
     mixer_pointer = '0;
     written       = '0;
     for (int m = 0; m < M; m++) begin
       mixer_inuse[m] = (cand_now[m] == inuse_q);
-      mixer_we[m]    = !mixer_inuse[m] | prev_valid_q;
+      mixer_we[m]    = !mixer_inuse[m] | (prev_valid_q & window_settled_q);
       for (int k = 0; k < CANDIDATES; k++) begin
         if (cand_now[m] == 5'(k)) begin
           mixer_pointer[m] = pointer_q[k];
@@ -219,10 +325,10 @@
           count_q[k]   <= (count_q[k] == 4'(HISTORY)) ? count_q[k] : count_q[k] + 4'd1;
         end
       end
-      if (bist_busy || hop_take) begin
+      if (bist_busy || settle_clear) begin
         prev_valid_q <= 1'b0;
       end else if (close_complete && (mixer_inuse != '0)) begin
-        prev_valid_q <= 1'b1;
+        prev_valid_q <= window_settled_q;
       end
     end
   end
diff -ruN a/rtl/tfe_nco.sv b/rtl/tfe_nco.sv
--- a/rtl/tfe_nco.sv	2026-12-25 21:37:01.152104881 +0000
+++ b/rtl/tfe_nco.sv	2026-12-25 21:37:18.955897612 +0000
@@ -15,6 +15,7 @@
   input  logic [9:0]        follow_index_s3,
   input  logic              hop_s3,
   output logic [9:0]        index_s3,
+  output logic [23:0]       phase_out_s3,
 
   // stage S4
   output logic signed [9:0] sine_s4,
@@ -34,7 +35,8 @@
   // The register holds the phase of the next sample. It stays 0 until the
   // first start, so the phase is 0 before the tracker locks.
   assign phase_s3 = start_s3 ? 24'd0 : phase_q;
-  assign index_s3 = phase_s3[23:14];
+  assign index_s3     = phase_s3[23:14];
+  assign phase_out_s3 = phase_s3;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/tfe_top.sv b/rtl/tfe_top.sv
--- a/rtl/tfe_top.sv	2026-12-25 21:37:01.152721306 +0000
+++ b/rtl/tfe_top.sv	2026-12-25 21:43:38.056926216 +0000
@@ -139,6 +139,9 @@
 
   // oscillators, stage S4
   logic [9:0]         sense_index_s3;
+  logic [23:0]        sense_phase_s3;
+  logic [23:0]        follow_offset_s3;
+  logic [23:0]        follow_phase_s3;
   logic signed [9:0]  sense_sine_s4;
   logic signed [9:0]  sense_cosine_s4;
   logic [M-1:0][9:0]  listen_sine_s4;
@@ -250,16 +253,21 @@
     .follow_index_s3 (10'd0),
     .hop_s3          (hop_now_s3),
     .index_s3        (sense_index_s3),
+    .phase_out_s3    (sense_phase_s3),
     .sine_s4         (sense_sine_s4),
     .cosine_s4       (sense_cosine_s4),
     .exc_phase       (exc_phase),
     .exc_hop         (exc_hop)
   );
 
+  // The in-use mixer takes the sense phase plus its pair offset.
+  assign follow_phase_s3 = sense_phase_s3 + follow_offset_s3;
+
   for (genvar m = 0; m < M; m++) begin : g_listen
-    logic [7:0] exc_phase_unused;
-    logic       exc_hop_unused;
-    logic [9:0] index_unused;
+    logic [7:0]  exc_phase_unused;
+    logic        exc_hop_unused;
+    logic [9:0]  index_unused;
+    logic [23:0] phase_unused;
 
     tfe_nco u_nco (
       .clk             (clk_core),
@@ -267,9 +275,10 @@
       .start_s3        (lst_start_s3),
       .step_s3         (lst_step_s3[m]),
       .follow_s3       (lst_use_sense_s3[m]),
-      .follow_index_s3 (sense_index_s3),
+      .follow_index_s3 (follow_phase_s3[23:14]),
       .hop_s3          (1'b0),
       .index_s3        (index_unused),
+      .phase_out_s3    (phase_unused),
       .sine_s4         (listen_sine_s4[m]),
       .cosine_s4       (listen_cosine_s4[m]),
       .exc_phase       (exc_phase_unused),
@@ -390,10 +399,13 @@
     .trk_frame_start_s2  (trk_frame_start_s2),
     .trk_lst_close_s2    (trk_lst_close_s2),
     .trk_lst_complete_s2 (trk_lst_complete_s2),
+    .trk_err_s2          (trk_err_s2),
+    .primed              (primed),
     .hop_en              (hop_en),
     .hop_margin          (hop_margin),
     .cand_mask           (cand_mask),
     .learn_shift         (learn_shift),
+    .listen_lines        (listen_lines),
     .sense_init          (sense_init),
     .cand_step           (cand_step),
     .spec_rd_start       (spec_rd_start),
@@ -403,6 +415,7 @@
     .lst_start_s3        (lst_start_s3),
     .lst_step_s3         (lst_step_s3),
     .lst_use_sense_s3    (lst_use_sense_s3),
+    .follow_offset_s3    (follow_offset_s3),
     .inuse_s3            (inuse_s3),
     .hop_now_s3          (hop_now_s3),
     .hop_count           (hop_count),
--- a/tb/tfe_model.sv	2026-12-25 21:37:01.159100632 +0000
+++ b/tb/tfe_model.sv	2026-12-25 22:32:25.587275722 +0000
@@ -175,6 +175,9 @@
     longint      prev_x [LANES];
     longint      prev_y [LANES];
     bit          prev_valid;
+    int          settle_count;
+    bit          window_settled;
+    bit          shadow_changed;
 
     // Spectrum history and stores
     int unsigned spectrum [LANES][240];
@@ -295,6 +298,8 @@
       listen_bad   = 0;
       base         = 0;
       prev_valid   = 0;
+      settle_count   = 0;
+      window_settled = 0;
       for (int k = 0; k < CANDIDATES; k++) begin
         hist_count[k]   = 0;
         hist_pointer[k] = 0;
@@ -310,6 +315,8 @@
     endfunction
 
     function void load_shadows(regs_t regs);
+      if (regs.learn_shift != learn_shift || regs.listen_lines != listen_lines)
+        shadow_changed = 1;
       listen_lines_before = listen_lines;
       sense_lines_before  = sense_lines;
       hop_en       = regs.hop_en;
@@ -356,6 +363,34 @@
       return sine[((phase >> 14) + 256) & 1023];
     endfunction
 
+    // Offset of the in-use mixer's phase at the present position. The pair
+    // distance D = 2^s is the one whose phase D x step lies nearest a
+    // quarter turn, the larger s on a tie.
+    function int unsigned pair_offset();
+      int shift;
+      int unsigned best;
+      shift = 8;
+      best  = quarter_distance(8);
+      for (int s = 7; s >= 4; s--)
+        if (quarter_distance(s) < best) begin
+          best  = quarter_distance(s);
+          shift = s;
+        end
+      if (((position >> shift) & 1) != 0)
+        return 0;
+      return ((sense_step << (shift + 1)) + 24'h800000) & 24'hFFFFFF;
+    endfunction
+
+    function int unsigned quarter_distance(int s);
+      int unsigned half_turn;
+      half_turn = (sense_step << s) & 23'h7FFFFF;
+      return (half_turn >= 23'h400000) ? half_turn - 23'h400000 : 23'h400000 - half_turn;
+    endfunction
+
+    function bit all_primed();
+      return primed[0][0] && primed[0][1];
+    endfunction
+
     // ----------------------------------------------------------------
     // Observation
     // ----------------------------------------------------------------
@@ -402,6 +437,10 @@
       int sense_cos;
       int sense_sin;
       int taken;
+      int          settle_limit;
+      bit          settled;
+      bit          settle_clear;
+      int unsigned step_before;
 
       cycle_now   = cycle;
       words.delete();
@@ -428,6 +467,7 @@
           hist_pointer[k] = 0;
         end
         prev_valid   = 0;
+        settle_count = 0;
         pass_running = 0;
         pass_done    = 0;
       end else if (bist_before) begin
@@ -510,8 +550,13 @@
           listen_bad = 1;
       end
 
-      // Listen window close, then hop, then shadows
+      // Listen window close, then hop, then shadows. The settle count sees
+      // LEARN_SHIFT as it was before a frame start's shadow copy.
       if (line_start) begin
+        settle_limit   = 1 << (learn_shift + 5);
+        settled        = settle_count >= settle_limit;
+        step_before    = sense_step;
+        shadow_changed = 0;
         if (frame_start)
           frame_count = (frame_count + 1) % 256;
         // The shadow copy of a frame start is loaded two edges later
@@ -543,8 +588,18 @@
         end
         if (frame_start || lock_now)
           sense_step = regs.cand_step[in_use];
-        if (!listen_open || listen_count == 0)
+        settle_clear = !all_primed() || hop_now || sync_error || shadow_changed
+                     || ((frame_start || lock_now) && sense_step != step_before);
+        if (!listen_open || listen_count == 0) begin
+          window_settled = settled && !settle_clear;
           open_listen(regs);
+        end
+        if (settle_clear) begin
+          settle_count = 0;
+          prev_valid   = 0;
+        end
+        else if (!settled)
+          settle_count++;
       end
 
       // Ranking pass
@@ -696,8 +751,10 @@
             int mix_cos;
             int mix_sin;
             if (mix_candidate[m] == in_use) begin
-              mix_cos = sense_cos;
-              mix_sin = sense_sin;
+              int unsigned follow;
+              follow  = (sense_phase + pair_offset()) & 24'hFFFFFF;
+              mix_cos = cos_of(follow);
+              mix_sin = sin_of(follow);
             end else begin
               mix_cos = cos_of(mix_phase[m]);
               mix_sin = sin_of(mix_phase[m]);
@@ -807,15 +864,15 @@
           k     = mix_candidate[m];
           write = 1;
           if (k == in_use) begin
-            write = prev_valid;
+            write = prev_valid && window_settled;
             for (int l = 0; l < LANES; l++)
-              if (prev_valid)
+              if (write)
                 write_entry(k, l, power(mix_x[l][m] - prev_x[l], mix_y[l][m] - prev_y[l]));
             for (int l = 0; l < LANES; l++) begin
               prev_x[l] = mix_x[l][m];
               prev_y[l] = mix_y[l][m];
             end
-            prev_valid = 1;
+            prev_valid = window_settled;
           end else begin
             for (int l = 0; l < LANES; l++)
               write_entry(k, l, power(mix_x[l][m], mix_y[l][m]));
