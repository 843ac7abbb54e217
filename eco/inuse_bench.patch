--- a/tb/tfe_tb.sv	2026-12-25 22:39:22.918707529 +0000
+++ b/tb/tfe_tb.sv	2026-12-25 22:40:49.044766815 +0000
@@ -8,8 +8,14 @@
 
   import tfe_model_pkg::*;
 
-  // LISTEN_MIXERS of the design as instantiated below
+  // LISTEN_MIXERS of the design as instantiated below. A build that defines
+  // LISTEN_MIXERS passes it to the design, and one that does not leaves the
+  // design's own value of 1, so that a netlist without the parameter fits.
+`ifdef LISTEN_MIXERS
+  localparam int MIXERS = `LISTEN_MIXERS;
+`else
   localparam int MIXERS = 1;
+`endif
 
   // ----------------------------------------------------------------
   // Register map
@@ -83,7 +89,11 @@
   logic [15:0] scan_in     = '0;
   logic [15:0] scan_out;
 
+`ifdef LISTEN_MIXERS
+  tfe_top #(.LISTEN_MIXERS(MIXERS)) dut (
+`else
   tfe_top dut (
+`endif
     .clk_core    (clk_core),
     .clk_cfg     (clk_cfg),
     .rst_core_n  (rst_core_n),
@@ -362,6 +372,7 @@
   int     burst_value [LANES];
   int     level_gain      = 0;
   bit     level_flip [int];
+  bit     split_halves    = 0;
   int     touch_sine [256];
   int     tone_sine [1024];
   logic [7:0] exc_history [8];
@@ -378,6 +389,13 @@
   int          narrow_step  = 0;
   int          narrow_phase [LANES];
 
+  // White Gaussian AFE noise in LSB rms, from the same words
+  real         gauss_rms    = 0.0;
+
+  // Drive that follows exc_phase, round(A (0.5 + c / 30) sin(2 pi e / 256))
+  int          drive_amplitude = 0;
+  int          drive_wave [CHANNELS][256];
+
   // Validity and egress
   int     valid_gap_percent = 0;
   int     valid_gap_left    = 0;
@@ -406,6 +424,27 @@
     return noise_seed;
   endfunction
 
+  // Box-Muller on the two halves of a noise word
+  function automatic int gauss_of(int unsigned word);
+    real radius;
+    real angle;
+    real value;
+    radius = $sqrt(-2.0 * $ln((real'(word >> 16) + 0.5) / 65536.0));
+    angle  = 2.0 * 3.14159265358979 * (real'(word & 32'hFFFF) + 0.5) / 65536.0;
+    value  = gauss_rms * radius * $cos(angle);
+    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
+  endfunction
+
+  function automatic void set_drive(int amplitude);
+    drive_amplitude = amplitude;
+    for (int c = 0; c < CHANNELS; c++)
+      for (int e = 0; e < 256; e++) begin
+        real value;
+        value = amplitude * (0.5 + c / 30.0) * $sin(2.0 * 3.14159265358979 * e / 256.0);
+        drive_wave[c][e] = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
+      end
+  endfunction
+
   initial begin
     void'($value$plusargs("noise_seed=%d", noise_seed));
     for (int i = 0; i < 256; i++)
@@ -439,7 +478,9 @@
   function automatic int sample_of(int lane, int position, logic [7:0] excitation);
     int channel;
     int value;
+    int sign;
     channel = CHANNELS * lane + position % CHANNELS;
+    sign    = (split_halves && position % LINE_LENGTH < LINE_LENGTH / 2) ? -1 : 1;
     if (virus)
       return ((position + panel_line) % 2 == 0) ? 2047 : -2048;
     value = (display_gain * display_table[lane][position % LINE_LENGTH]) >>> 10;
@@ -454,9 +495,13 @@
       value += int'(noise_word[lane] % (2 * noise_span + 1)) - noise_span;
     if (narrow_gain != 0)
       value += (narrow_gain * tone_sine[(narrow_phase[lane] >> 14) & 1023]) >>> 10;
+    if (drive_amplitude != 0)
+      value += drive_wave[position % CHANNELS][excitation];
+    if (gauss_rms != 0.0)
+      value += gauss_of(noise_word[lane]);
     if (panel_line == burst_line && position < burst_length[lane])
-      value += burst_value[lane];
-    value += (lane % 2 == 0) ? level_gain : -level_gain;
+      value += sign * burst_value[lane];
+    value += sign * ((lane % 2 == 0) ? level_gain : -level_gain);
     if (value > 2047)
       value = 2047;
     if (value < -2048)
@@ -1747,8 +1792,10 @@
           fail("line-sync errors did not reach the model");
       end
       "hop": report_hop();
+      "difference": report_difference();
       "steady": report_steady();
       "detect": report_detect();
+      "excite_lock", "excite_primed": report_excite();
       "windows": begin
         bit full;
         full = 0;
@@ -1913,66 +1960,128 @@
       peek(ADDR_SPECTRUM + 12'(4 * e));
   endtask
 
+  // Reads of candidate 0 at the end of each part of the difference run
+  longint  difference_start [2];
+  access_t difference_reads [2][$];
+
+  task automatic read_in_use_entry(int part);
+    access_t a;
+    for (int l = 0; l < LANES; l++) begin
+      write_reg(ADDR_SPEC_LANE, 32'(l));
+      axi_read(ADDR_SPECTRUM, a);
+      difference_reads[part].push_back(a);
+    end
+  endtask
+
   // The in-use entry P(I - I', Q - Q') needs the low bits of both windows. The
   // sense phase stops at a quarter turn (sine 511, cosine 0) from the frame
-  // start of line 1, and a burst of n samples of value d in the second window
-  // of candidate 0 puts Q - Q' = 511 n d on, 16 below or just above a multiple
-  // of 2^16.
+  // start of line 1. At step 0 the in-use mixer adds half a turn in positions
+  // 0 to 255, so bursts and levels change sign there as well. A burst of n
+  // samples of value d in a settled window of candidate 0 that follows another
+  // then puts Q - Q' = 511 n d on, 16 below or just above a multiple of 2^16.
   task automatic run_difference();
     setup_t s;
-    int turn_line;
+    int prior_window;
+    int settle_windows;
+    int trim_lines;
+    int resize_line;
+    int first_window;
+    int first_line;
+    int second_line;
+
+    // Part 1 at LEARN_SHIFT 0, whose settle count is the shortest
+    prior_window = measured_from(2 + settle_lines(0), 0);
+    burst_line   = measured_from(prior_window + 1, 0);
+
+    // Part 2 plan. One-line windows run until the frame start at resize_line
+    // sets 32-line windows, which restarts the settle count at LEARN_SHIFT 4.
+    // A frame start trim_lines later closes the first of them short, so that
+    // the complete windows and the trimmed lines just cover the count, and the
+    // first window of candidate 0 follows. The second one comes a whole scan
+    // later with no setting changed, because every event that clears the count
+    // also drops the previous sums. Q - Q' reaches 2^35 only if the mean
+    // residuals of the two windows add up to more than 4104
+    // (2^35 / (511 x 16384)), which with one LEARN_SHIFT for both needs 4.
+    settle_windows = settle_lines(4) / 32;
+    trim_lines     = settle_lines(4) % 32;
+    resize_line    = 3;
+    while (measured_from(resize_line + settle_windows, 0) != resize_line + settle_windows)
+      resize_line++;
+    first_window = resize_line + settle_windows;
+    first_line   = resize_line + trim_lines + 32 * settle_windows;
+    second_line  = first_line + 32 * (measured_from(first_window + 1, 0) - first_window);
+    cycle_limit = longint'(LINE_LENGTH) * (burst_line + second_line + 80);
+    $display("difference: burst in line %0d, 32-line windows of candidate 0 from lines %0d and %0d", burst_line,
+             first_line, second_line);
+
     s              = default_setup();
     s.listen_lines = 0;
-    s.learn_shift  = 7;
+    s.learn_shift  = 0;
     program_setup(s);
     write_reg(ADDR_CAND_STEP, 32'd8192);
-    burst_line     = 1 + CANDIDATES / MIXERS;
+    split_halves   = 1;
     burst_length   = '{128, 80, 64, 112, 464, 208, 80, 176};
     burst_value    = '{512, 1741, -1024, -1097, 971, -1851, -412, 419};
     frame_explicit = 1;
     frame_plan[1]  = 1;
+    difference_start[0] = cycle;
     panel_start(0, 0);
     write_reg(ADDR_CAND_STEP, 32'd0);
 
     wait_line(burst_line + 1);
     wait_position(100);
-    for (int l = 0; l < LANES; l++) begin
-      write_reg(ADDR_SPEC_LANE, 32'(l));
-      peek(ADDR_SPECTRUM);
-    end
+    read_in_use_entry(0);
 
     // Full-scale residuals of opposite signs in two 32-line windows of
-    // candidate 0 take Q - Q' beyond the 20 bits that the power keeps. A
-    // learning shift of 0 between the windows turns the templates over.
+    // candidate 0 take Q - Q' beyond the 20 bits that the power keeps
     panel_on = 0;
+    difference_start[1] = cycle;
     core_reset_pulse(8);
-    s.listen_lines = 31;
+    s.learn_shift = 4;
     program_setup(s);
     write_reg(ADDR_CAND_STEP, 32'd8192);
-    turn_line             = 32 + CANDIDATES / MIXERS;
-    burst_line            = -1;
-    level_gain            = -2048;
-    level_flip[1]         = 1;
-    level_flip[turn_line] = 1;
-    frame_plan[33]        = 1;
-    frame_plan[turn_line] = 1;
+    burst_line                           = -1;
+    level_gain                           = -2048;
+    level_flip[first_line]               = 1;
+    level_flip[second_line]              = 1;
+    frame_plan.delete();
+    frame_plan[1]                        = 1;
+    frame_plan[resize_line]              = 1;
+    frame_plan[resize_line + trim_lines] = 1;
     panel_start(0, 0);
     write_reg(ADDR_CAND_STEP, 32'd0);
-    wait_line(10);
-    write_reg(ADDR_LISTEN_LINES, 32'd0);
-    write_reg(ADDR_LEARN_SHIFT, 32'd0);
-    wait_line(34);
+    wait_line(2);
     write_reg(ADDR_LISTEN_LINES, 32'd31);
-    write_reg(ADDR_LEARN_SHIFT, 32'd7);
 
-    wait_line(turn_line + 33);
+    wait_line(second_line + 33);
     wait_position(100);
-    for (int l = 0; l < LANES; l++) begin
-      write_reg(ADDR_SPEC_LANE, 32'(l));
-      peek(ADDR_SPECTRUM);
-    end
+    read_in_use_entry(1);
   endtask
 
+  // Each part must give candidate 0 in-use entries, or it did not test the
+  // difference. Hops are off and SENSE_INIT is 0, so candidate 0 stays in use.
+  function automatic void report_difference();
+    for (int p = 0; p < 2; p++) begin
+      longint part_end;
+      int entries;
+      part_end = (p == 0) ? difference_start[1] : records.size();
+      entries  = 0;
+      foreach (model.spectrum_log[i])
+        if (model.spectrum_log[i].cycle >= difference_start[p] && model.spectrum_log[i].cycle < part_end
+            && model.spectrum_log[i].entry % CANDIDATES == 0) begin
+          $display("part %0d: in-use entry %0d of lane %0d written at cycle %0d: %0d", p + 1,
+                   model.spectrum_log[i].entry, model.spectrum_log[i].lane, model.spectrum_log[i].cycle,
+                   model.spectrum_log[i].value);
+          entries++;
+        end
+      foreach (difference_reads[p][i])
+        $display("part %0d: SPECTRUM[0] of lane %0d read at cycle %0d: %0d", p + 1, difference_reads[p][i].spec_lane,
+                 difference_reads[p][i].start, difference_reads[p][i].data);
+      if (entries == 0)
+        fail($sformatf("part %0d of the difference run gave candidate 0 no in-use entry", p + 1));
+    end
+  endfunction
+
   task automatic run_bist();
     setup_t s;
     access_t a;
@@ -2075,6 +2184,24 @@
     peek(ADDR_DROPPED);
   endtask
 
+  // Line starts from the one at which both banks are primed, or a hop takes
+  // effect, until the in-use candidate's windows are settled. The count runs
+  // to 2^(k + 4) with k = LEARN_SHIFT + 1, and one line more allows for the
+  // edge at which a window sees it.
+  function automatic int settle_lines(int learn_shift);
+    return (1 << (learn_shift + 5)) + 1;
+  endfunction
+
+  // First window at or after the given one in which candidate k is
+  // measured, in a run whose windows are all complete from window 1 on
+  function automatic int measured_from(int window, int k);
+    int n;
+    n = window;
+    while ((k - (n - 1) * MIXERS % CANDIDATES + CANDIDATES) % CANDIDATES >= MIXERS)
+      n++;
+    return n;
+  endfunction
+
   function automatic void report_hop();
     // Straddle flags of the windows that span each hop
     foreach (model.hop_log[h]) begin
@@ -2115,8 +2242,10 @@
     int ready_lines;
 
     // Ten scans fill the history, and the in-use candidate needs one more
+    // once its windows are settled, from line 2 after each lock
     scan_lines  = 2 * ((CANDIDATES + MIXERS - 1) / MIXERS);
-    ready_lines = (HISTORY + 1) * scan_lines + 3;
+    ready_lines = 2 + settle_lines(default_setup().learn_shift) + (HISTORY + 1) * scan_lines + 3;
+    cycle_limit = longint'(LINE_LENGTH) * (2 * ready_lines + scan_lines + 128);
 
     // Steady excitation without a noise tone, then a tone at the sense frequency
     s              = default_setup();
@@ -2198,12 +2327,17 @@
     return line_zero_cycle + longint'(LINE_LENGTH) * line;
   endfunction
 
-  // Line 1 has the first complete window. The in-use candidate gets its tenth
-  // entry from its eleventh measurement, in scan 10 after that line, because
-  // the first one only keeps its sums. The pass of the next line sees it,
-  // and the frame start after that is the first decision on full histories.
+  // Line 1 has the first complete window, and both banks are primed from
+  // line 2. The in-use candidate's first settled window only keeps its sums,
+  // and its tenth entry comes from its eleventh settled measurement. The pass
+  // of the next line sees it, and the frame start after that is the first
+  // decision on full histories.
   function automatic int first_decision_line();
-    return 3 + HISTORY * SCAN_WINDOWS + NOISY_INIT / MIXERS;
+    int window;
+    window = measured_from(2 + settle_lines(default_setup().learn_shift), NOISY_INIT);
+    for (int h = 0; h < HISTORY; h++)
+      window = measured_from(window + 1, NOISY_INIT);
+    return window + 2;
   endfunction
 
   function automatic bit usable(int k);
@@ -2470,6 +2604,212 @@
     end
   endfunction
 
+  // ----------------------------------------------------------------
+  // Steady drive from exc_phase
+  // ----------------------------------------------------------------
+
+  localparam int DRIVE_PARTS = 2;
+  localparam int DRIVE_LINES = 4;
+
+  int          drive_init [DRIVE_PARTS];
+  int          drive_level [DRIVE_PARTS];
+  longint      drive_lock [DRIVE_PARTS];
+  longint      drive_end [DRIVE_PARTS];
+  logic [31:0] drive_hop_count [DRIVE_PARTS];
+  logic [31:0] drive_status [DRIVE_PARTS];
+  int unsigned drive_entry [DRIVE_PARTS][LANES][240];
+
+  // Frame start of the latest first decision on full histories, in lines
+  // from the locking line. The in-use candidate's windows are settled from
+  // the first window start after the count has seen 2^(k + 4) line starts
+  // with both banks primed. Its first settled window only keeps its sums, and
+  // each of its ten entries comes at most a scan after the one before.
+  function automatic int drive_decision_line();
+    int settled;
+    settled = (2 + settle_lines(int'(copy[ADDR_LEARN_SHIFT >> 2])) + DRIVE_LINES - 1) / DRIVE_LINES;
+    return DRIVE_LINES * (settled + (HISTORY + 1) * SCAN_WINDOWS + 1);
+  endfunction
+
+  // Every entry of every lane, read near the end of a part
+  task automatic read_drive_spectrum(int part);
+    for (int l = 0; l < LANES; l++) begin
+      write_reg(ADDR_SPEC_LANE, 32'(l));
+      for (int e = 0; e < HISTORY * CANDIDATES; e++) begin
+        logic [31:0] value;
+        read_reg(ADDR_SPECTRUM + 12'(4 * e), value);
+        drive_entry[part][l][e] = value;
+      end
+    end
+  endtask
+
+  // Reset register values with HOP_EN set, at SENSE_INIT 0 and then at a
+  // middle candidate, each part after a core reset. The drive starts with
+  // exc_phase at the locking line, or in line 3 once both banks are primed.
+  task automatic run_excite(bit primed);
+    drive_init = '{0, 12};
+    if (primed)
+      drive_level = '{800, 800};
+    else
+      drive_level = '{250, 800};
+    void'($value$plusargs("excite_level0=%d", drive_level[0]));
+    void'($value$plusargs("excite_level1=%d", drive_level[1]));
+    cycle_limit = longint'(LINE_LENGTH) * DRIVE_PARTS * (drive_decision_line() + 80);
+    gauss_rms   = 20.0;
+
+    // Both resets at their minimum length
+    fork
+      core_reset_pulse(8);
+      cfg_reset_pulse(8);
+    join
+    wait_cycles(8);
+    write_reg(ADDR_CTRL, 32'h1);
+
+    for (int part = 0; part < DRIVE_PARTS; part++) begin
+      if (part > 0)
+        write_reg(ADDR_SENSE_INIT, 32'(drive_init[part]));
+      set_drive(primed ? 0 : drive_level[part]);
+      panel_on = 0;
+      core_reset_pulse(8);
+      wait_cycles(8);
+      panel_start(DRIVE_LINES, 0);
+      drive_lock[part] = cycle;
+      if (primed) begin
+        wait_line(3);
+        set_drive(drive_level[part]);
+      end
+
+      wait_line(drive_decision_line() + DRIVE_LINES);
+      read_reg(ADDR_STATUS, drive_status[part]);
+      read_drive_spectrum(part);
+      read_reg(ADDR_HOP_COUNT, drive_hop_count[part]);
+      drive_end[part] = cycle;
+    end
+  endtask
+
+  // Rebuilt histories from the first write and hop at or after a cycle
+  function automatic void rebuild_from(longint c, int in_use);
+    rebuild_reset(in_use);
+    while (rebuilt_write < model.spectrum_log.size() && model.spectrum_log[rebuilt_write].cycle < c)
+      rebuilt_write++;
+    while (rebuilt_hop < model.hop_log.size() && model.hop_log[rebuilt_hop].cycle < c)
+      rebuilt_hop++;
+  endfunction
+
+  // Score of the ranking pass from the rebuilt histories
+  function automatic longint rebuilt_score(int k);
+    longint score;
+    score = 20;
+    for (int h = 0; h < rebuilt_count[k]; h++)
+      for (int p = 0; p < LANES / 2; p++) begin
+        int unsigned low;
+        int unsigned high;
+        low   = rebuilt_value[2 * p][h * CANDIDATES + k];
+        high  = rebuilt_value[2 * p + 1][h * CANDIDATES + k];
+        score += (low > high) ? low : high;
+      end
+    return score;
+  endfunction
+
+  function automatic void report_excite();
+    for (int part = 0; part < DRIVE_PARTS; part++) begin
+      string  text;
+      int     shown;
+      int     decision;
+      int     hops;
+      int     in_use;
+      int     best;
+      int     others;
+      real    in_use_mean;
+      real    other_mean;
+      real    best_mean;
+      real    bound;
+      longint lock;
+      lock = drive_lock[part];
+      $display("EXCITE part %0d SENSE_INIT %0d amplitude %0d, %0d lines", part, drive_init[part], drive_level[part],
+               (drive_end[part] - lock) / LINE_LENGTH);
+
+      // First in-use entries of lane 0
+      text  = "";
+      shown = 0;
+      foreach (model.spectrum_log[i]) begin
+        spectrum_record_t w;
+        w = model.spectrum_log[i];
+        if (w.cycle < lock || w.cycle > drive_end[part] || w.lane != 0 || w.entry % CANDIDATES != drive_init[part])
+          continue;
+        if (shown < 8)
+          text = {text, $sformatf(" %0d (line %0d)", w.value, (w.cycle - lock) / LINE_LENGTH)};
+        shown++;
+      end
+      $display("EXCITE part %0d lane 0 entries of candidate %0d:%s%s", part, drive_init[part],
+               (shown == 0) ? " none" : text, (shown > 8) ? " ..." : "");
+
+      // First decision on full histories
+      rebuild_from(lock, drive_init[part]);
+      decision = -1;
+      for (int n = DRIVE_LINES; lock + longint'(LINE_LENGTH) * n <= drive_end[part]; n += DRIVE_LINES) begin
+        rebuild_until(lock + longint'(LINE_LENGTH) * (n - 1) + PASS_START);
+        if (rebuilt_ready()) begin
+          decision = n;
+          break;
+        end
+      end
+      if (decision < 0) begin
+        fail($sformatf("no decision on full histories in part %0d", part));
+      end else begin
+        best = -1;
+        for (int k = 0; k < CANDIDATES; k++)
+          if (k != rebuilt_in_use && usable(k) && rebuilt_count[k] > 0
+              && (best < 0 || rebuilt_score(k) < rebuilt_score(best)))
+            best = k;
+        text = $sformatf("score in use %0d (candidate %0d), best %0d (candidate %0d)", rebuilt_score(rebuilt_in_use),
+                         rebuilt_in_use, rebuilt_score(best), best);
+        $display("EXCITE part %0d first decision at line %0d: %s", part, decision, text);
+      end
+
+      // Hops
+      hops = hops_between(lock, drive_end[part]);
+      $display("EXCITE part %0d hops %0d, HOP_COUNT %0d", part, hops, drive_hop_count[part]);
+      if (hops != 0)
+        fail($sformatf("%0d hops in part %0d under a steady drive", hops, part));
+      if (drive_hop_count[part] != 0)
+        fail($sformatf("HOP_COUNT %0d at the end of part %0d", drive_hop_count[part], part));
+
+      // The in-use difference carries twice the noise of one window. The drive
+      // leaks into every other candidate through the window's sidelobes, at
+      // 800 LSB far above the noise, so the quietest of them sets the bound.
+      in_use      = int'(drive_status[part][4:0]);
+      in_use_mean = 0.0;
+      other_mean  = 0.0;
+      best_mean   = -1.0;
+      others      = 0;
+      for (int k = 0; k < CANDIDATES; k++) begin
+        real mean;
+        if (k != in_use && !usable(k))
+          continue;
+        mean = 0.0;
+        for (int l = 0; l < LANES; l++)
+          for (int h = 0; h < HISTORY; h++)
+            mean += real'(drive_entry[part][l][h * CANDIDATES + k]);
+        mean = mean / real'(HISTORY * LANES);
+        if (k == in_use) begin
+          in_use_mean = mean;
+        end else begin
+          other_mean += mean;
+          others++;
+          if (best_mean < 0.0 || mean < best_mean)
+            best_mean = mean;
+        end
+      end
+      other_mean = other_mean / real'(others);
+      bound      = 6.0 * best_mean + 2.0;
+      text = $sformatf("quietest other %0.2f, all others %0.2f, bound %0.2f", best_mean, other_mean, bound);
+      $display("EXCITE part %0d read entries: in use %0.2f (candidate %0d), %s", part, in_use_mean, in_use, text);
+      if (in_use_mean > bound)
+        fail($sformatf("in-use entries of candidate %0d read %0.2f in part %0d, bound %0.2f", in_use, in_use_mean,
+                       part, bound));
+    end
+  endfunction
+
   task automatic run_axi();
     setup_t s;
     access_t a;
@@ -2846,7 +3186,6 @@
       "workload": cycle_limit = 80000;
       "virus":    cycle_limit = 60000;
       "resets":   cycle_limit = 150000;
-      "hop":      cycle_limit = 200000 * 4 / MIXERS;
       "windows":  cycle_limit = 70000;
       default:    cycle_limit = 100000;
     endcase
@@ -2873,6 +3212,8 @@
       "difference": run_difference();
       "steady":     run_steady();
       "detect":     run_detect();
+      "excite_lock":   run_excite(0);
+      "excite_primed": run_excite(1);
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
