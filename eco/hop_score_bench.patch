diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 13:02:37.790052955 +0000
+++ b/design.json	2026-12-24 13:02:37.792608767 +0000
@@ -67,7 +67,9 @@
       "+test=bist",
       "+test=egress",
       "+test=axi",
-      "+test=difference"
+      "+test=difference",
+      "+test=steady",
+      "+test=detect"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/tfe_tb.sv b/tb/tfe_tb.sv
--- a/tb/tfe_tb.sv	2026-12-24 13:02:37.783591068 +0000
+++ b/tb/tfe_tb.sv	2026-12-24 14:50:02.780516517 +0000
@@ -367,6 +367,17 @@
   logic [7:0] exc_history [8];
   int unsigned seed       = 32'h2468_ACE1;
 
+  // AFE noise from its own generator, which draws one word per lane in every
+  // cycle whether the noise is on or not. The white part is uniform in
+  // +-noise_span and independent per lane. The narrow-band part is a tone at
+  // narrow_step whose phase in each lane is redrawn at every line start.
+  int unsigned noise_seed   = 32'h1357_9BDF;
+  int unsigned noise_word [LANES];
+  int          noise_span   = 0;
+  int          narrow_gain  = 0;
+  int          narrow_step  = 0;
+  int          narrow_phase [LANES];
+
   // Validity and egress
   int     valid_gap_percent = 0;
   int     valid_gap_left    = 0;
@@ -388,7 +399,15 @@
     return int'(random_next() % (2 * span + 1)) - span;
   endfunction
 
+  function automatic int unsigned noise_next();
+    noise_seed = noise_seed ^ (noise_seed << 13);
+    noise_seed = noise_seed ^ (noise_seed >> 17);
+    noise_seed = noise_seed ^ (noise_seed << 5);
+    return noise_seed;
+  endfunction
+
   initial begin
+    void'($value$plusargs("noise_seed=%d", noise_seed));
     for (int i = 0; i < 256; i++)
       touch_sine[i] = int'($floor(1024.0 * $sin(2.0 * 3.14159265358979 * (i + 0.5) / 256.0) + 0.5));
     for (int i = 0; i < 1024; i++)
@@ -431,6 +450,10 @@
     value += (tone2_gain * tone_sine[(tone2_phase >> 14) & 1023]) >>> 10;
     if (random_span != 0)
       value += random_range(random_span);
+    if (noise_span != 0)
+      value += int'(noise_word[lane] % (2 * noise_span + 1)) - noise_span;
+    if (narrow_gain != 0)
+      value += (narrow_gain * tone_sine[(narrow_phase[lane] >> 14) & 1023]) >>> 10;
     if (panel_line == burst_line && position < burst_length[lane])
       value += burst_value[lane];
     value += (lane % 2 == 0) ? level_gain : -level_gain;
@@ -463,11 +486,20 @@
     if (cycle == stray_frame_at)
       tcon_frame = 1;
 
+    // AFE noise
+    for (int l = 0; l < LANES; l++)
+      noise_word[l] = noise_next();
+    if (tcon_line)
+      for (int l = 0; l < LANES; l++)
+        narrow_phase[l] = int'(noise_word[l] >> 8);
+
     // Samples
     for (int l = 0; l < LANES; l++)
       smp_data[12 * l +: 12] = 12'(sample_of(l, panel_position, excitation));
     tone_phase  = (tone_phase + tone_step) & 32'hFF_FFFF;
     tone2_phase = (tone2_phase + tone2_step) & 32'hFF_FFFF;
+    for (int l = 0; l < LANES; l++)
+      narrow_phase[l] = (narrow_phase[l] + narrow_step) & 32'hFF_FFFF;
     if (panel_on)
       panel_position++;
 
@@ -587,6 +619,7 @@
   longint bist_running_from = -1;
 
   int     exc_hop_pulses   = 0;
+  longint hop_cycles [$];
 
   // ----------------------------------------------------------------
   // Monitor of one cycle
@@ -668,6 +701,7 @@
     last_res_data  = res_data;
     if (exc_hop === 1 && first_reset >= 0 && cycle > first_reset) begin
       exc_hop_pulses++;
+      hop_cycles.push_back(cycle - 4);
     end
 
     // BIST outputs
@@ -1713,6 +1747,8 @@
           fail("line-sync errors did not reach the model");
       end
       "hop": report_hop();
+      "steady": report_steady();
+      "detect": report_detect();
       "windows": begin
         bit full;
         full = 0;
@@ -2104,7 +2140,8 @@
     read_reg(ADDR_HOP_COUNT, value);
     if (exc_hop_pulses != 0)
       fail("hop during steady excitation");
-    tone_gain = 150;
+    // The in-use score is halved, so the tone must hop on its first new entry
+    tone_gain = 350;
     tone_step = step_of(2) + 600;
     wait_line(panel_line + scan_lines + 28);
     read_reg(ADDR_HOP_COUNT, value);
@@ -2121,7 +2158,8 @@
     write_reg(ADDR_CAND_STEP + 12'(4 * 12), 32'(9 * 32768 + 512));
     tone_gain  = 250;
     tone_step  = step_of(3) + 600;
-    tone2_gain = 60;
+    // Candidate 12 must stay below the halved in-use score by 2^HOP_MARGIN
+    tone2_gain = 30;
     tone2_step = step_of(12) + 300;
     wait_line(panel_line + ready_lines + 21);
     peek(ADDR_HOP_COUNT);
@@ -2130,6 +2168,308 @@
       fail($sformatf("%0d hops in all, expected 2", exc_hop_pulses));
   endtask
 
+  // ----------------------------------------------------------------
+  // Hop decisions under AFE noise
+  // ----------------------------------------------------------------
+
+  localparam int NOISE_SPAN   = 1000;
+  localparam int NARROW_GAIN  = 280;
+  localparam int NOISY_INIT   = 2;
+  localparam int SCAN_WINDOWS = (CANDIDATES + MIXERS - 1) / MIXERS;
+  localparam int DETECT_BOUND = 2 * SCAN_WINDOWS + 2;
+
+  longint      line_zero_cycle;
+  int          steady_margins [$];
+  int          steady_decisions = 12;
+  int          phase_first [$];
+  int          phase_last [$];
+  logic [31:0] phase_hop_count [$];
+  int          rise_line = -1;
+
+  // Histories rebuilt from the model's logs, lane 0 counting for all
+  int          rebuilt_count [CANDIDATES];
+  int unsigned rebuilt_value [LANES][240];
+  int          rebuilt_in_use;
+  int          rebuilt_write;
+  int          rebuilt_hop;
+
+  // Every line of these runs has full length
+  function automatic longint line_cycle(int line);
+    return line_zero_cycle + longint'(LINE_LENGTH) * line;
+  endfunction
+
+  // Line 1 has the first complete window. The in-use candidate gets its tenth
+  // entry from its eleventh measurement, in scan 10 after that line, because
+  // the first one only keeps its sums. The pass of the next line sees it,
+  // and the frame start after that is the first decision on full histories.
+  function automatic int first_decision_line();
+    return 3 + HISTORY * SCAN_WINDOWS + NOISY_INIT / MIXERS;
+  endfunction
+
+  function automatic bit usable(int k);
+    return copy[ADDR_CAND_MASK >> 2][k] && !model.excluded(32'(step_of(k)), int'(copy[ADDR_LEARN_SHIFT >> 2]));
+  endfunction
+
+  function automatic void rebuild_reset(int in_use);
+    foreach (rebuilt_count[k])
+      rebuilt_count[k] = 0;
+    rebuilt_in_use = in_use;
+    rebuilt_write  = 0;
+    rebuilt_hop    = 0;
+  endfunction
+
+  // Writes and hops up to the given cycle, the writes of a cycle first
+  function automatic void rebuild_until(longint c);
+    forever begin
+      longint write_at;
+      longint hop_at;
+      write_at = (rebuilt_write < model.spectrum_log.size()) ? model.spectrum_log[rebuilt_write].cycle : c + 1;
+      hop_at   = (rebuilt_hop < model.hop_log.size()) ? model.hop_log[rebuilt_hop].cycle : c + 1;
+      if (write_at <= c && write_at <= hop_at) begin
+        spectrum_record_t w;
+        int k;
+        w = model.spectrum_log[rebuilt_write];
+        k = w.entry % CANDIDATES;
+        rebuilt_value[w.lane][w.entry] = w.value;
+        if (w.lane == 0 && rebuilt_count[k] < HISTORY)
+          rebuilt_count[k]++;
+        rebuilt_write++;
+      end else if (hop_at <= c) begin
+        rebuilt_count[model.hop_log[rebuilt_hop].from] = 0;
+        rebuilt_count[model.hop_log[rebuilt_hop].to]   = 0;
+        rebuilt_in_use = model.hop_log[rebuilt_hop].to;
+        rebuilt_hop++;
+      end else begin
+        break;
+      end
+    end
+  endfunction
+
+  function automatic bit rebuilt_ready();
+    if (rebuilt_count[rebuilt_in_use] < HISTORY)
+      return 0;
+    for (int k = 0; k < CANDIDATES; k++)
+      if (k != rebuilt_in_use && usable(k) && rebuilt_count[k] < HISTORY)
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic real rebuilt_mean(int k);
+    real total;
+    total = 0.0;
+    for (int h = 0; h < rebuilt_count[k]; h++)
+      for (int l = 0; l < LANES; l++)
+        total += real'(rebuilt_value[l][h * CANDIDATES + k]);
+    return (rebuilt_count[k] == 0) ? 0.0 : total / real'(rebuilt_count[k] * LANES);
+  endfunction
+
+  // Lowest mean entry of the usable candidates other than the one in use
+  function automatic real rebuilt_best_mean();
+    real best;
+    best = -1.0;
+    for (int k = 0; k < CANDIDATES; k++)
+      if (k != rebuilt_in_use && usable(k) && rebuilt_count[k] > 0
+          && (best < 0.0 || rebuilt_mean(k) < best))
+        best = rebuilt_mean(k);
+    return best;
+  endfunction
+
+  function automatic int hops_between(longint from, longint to);
+    int count;
+    count = 0;
+    foreach (hop_cycles[h])
+      if (hop_cycles[h] >= from && hop_cycles[h] <= to)
+        count++;
+    return count;
+  endfunction
+
+  // One-line listen windows and a frame start at every line, so that every
+  // line ends in a decision. The excitation starts after the locking line,
+  // as in the hop run.
+  task automatic noisy_panel(int margin);
+    setup_t s;
+    s              = default_setup();
+    s.hop_en       = 1;
+    s.sense_lines  = 0;
+    s.listen_lines = 0;
+    s.hop_margin   = margin;
+    s.sense_init   = NOISY_INIT;
+    program_setup(s);
+    noise_span = NOISE_SPAN;
+    panel_start(1, 1);
+    line_zero_cycle = cycle;
+    wait_line(1);
+    touch_base  = 200;
+    touch_slope = 3;
+  endtask
+
+  // Steady excitation and white noise, the same for every candidate, held
+  // for a number of decisions at each margin
+  task automatic run_steady();
+    logic [31:0] value;
+    string text;
+    int line;
+    steady_margins = '{3, 2, 1, 0};
+    if ($value$plusargs("steady_margins=%s", text)) begin
+      steady_margins.delete();
+      for (int i = 0; i < text.len(); i++)
+        if (text[i] >= "0" && text[i] <= "7")
+          steady_margins.push_back(int'(text[i] - "0"));
+    end
+    void'($value$plusargs("steady_decisions=%d", steady_decisions));
+    if (steady_margins.size() == 0 || steady_decisions < 2) begin
+      fail("steady run needs a margin and at least two decisions");
+      return;
+    end
+    cycle_limit = longint'(LINE_LENGTH) * (first_decision_line() + steady_margins.size() * steady_decisions + 16);
+    noisy_panel(steady_margins[0]);
+
+    // Margin writes in line L count from the frame start of line L + 2
+    wait_line(first_decision_line() - 2);
+    foreach (steady_margins[i]) begin
+      if (i > 0) begin
+        wait_position(40);
+        write_reg(ADDR_HOP_MARGIN, 32'(steady_margins[i]));
+      end
+      line = panel_line;
+      phase_first.push_back(line + 2);
+      phase_last.push_back(line + steady_decisions + 1);
+      if (i > 0) begin
+        wait_line(line + 1);
+        wait_position(40);
+        read_reg(ADDR_HOP_COUNT, value);
+        phase_hop_count.push_back(value);
+      end
+      wait_line(line + steady_decisions);
+    end
+    wait_line(panel_line + 1);
+    wait_position(40);
+    read_reg(ADDR_HOP_COUNT, value);
+    phase_hop_count.push_back(value);
+
+    // The first history entry of every candidate on every lane, against the
+    // model, under the noise
+    for (int l = 0; l < LANES; l++) begin
+      write_reg(ADDR_SPEC_LANE, 32'(l));
+      for (int e = 0; e < CANDIDATES; e++)
+        peek(ADDR_SPECTRUM + 12'(4 * e));
+    end
+  endtask
+
+  function automatic void report_steady();
+    rebuild_reset(NOISY_INIT);
+    foreach (steady_margins[i]) begin
+      int decisions;
+      int hops;
+      int earlier;
+      decisions = 0;
+      for (int n = phase_first[i]; n <= phase_last[i]; n++) begin
+        rebuild_until(line_cycle(n - 1) + PASS_START);
+        if (rebuilt_ready())
+          decisions++;
+        else if (i == 0 && n == phase_first[i])
+          fail("histories not full at the first decision");
+        if (i == 0 && n == phase_first[i])
+          $display("STEADY first decision entry mean in use %0.1f halved, best other %0.1f",
+                   rebuilt_mean(rebuilt_in_use) / 2.0, rebuilt_best_mean());
+      end
+      hops    = hops_between(line_cycle(phase_first[i]), line_cycle(phase_last[i]));
+      earlier = hops_between(0, line_cycle(phase_first[i]) - 1);
+      $display("STEADY margin %0d decisions %0d hops %0d", steady_margins[i], decisions, hops);
+      if (steady_margins[i] >= 1 && hops != 0)
+        fail($sformatf("%0d hops at margin %0d under equal noise", hops, steady_margins[i]));
+      if (phase_hop_count[i] != earlier + hops)
+        fail($sformatf("HOP_COUNT %0d after margin %0d, %0d hops seen", phase_hop_count[i], steady_margins[i],
+                       earlier + hops));
+      if (earlier + hops == 0 && decisions != phase_last[i] - phase_first[i] + 1)
+        fail($sformatf("%0d of %0d decisions at margin %0d on full histories", decisions,
+                       phase_last[i] - phase_first[i] + 1, steady_margins[i]));
+    end
+    if (hops_between(0, line_cycle(phase_first[0]) - 1) != 0)
+      fail("hop before the first decision on full histories");
+  endfunction
+
+  // The narrow-band tone raises the in-use candidate's normalized entry
+  // (half its difference power) to F times the entry of the others. For one
+  // line, the white noise gives N = 81 and the tone W = 2440, so F = 1 + W / N
+  // is about 31. After j new in-use entries out of 10, the halved in-use sum
+  // is about S (10 - j + j F) / 10 against a best sum of about S (1 - d), with
+  // d about 0.2 for the lowest of 18 sums of 40 pair maxima. The first new
+  // entry is only about (1 + F) / 2, because its earlier window predates the
+  // rise. A hop at HOP_MARGIN 2 needs a ratio over 4, that is a halved sum
+  // over 3.2 S: j = 1 gives 2.5 S and j = 2 gives 5.5 S. One mixer measures
+  // the in-use candidate once in 24 windows, and the rise comes at such a
+  // window, so the hop is due 24 + 2 windows after the rise. The bound allows
+  // one more scan for the spread of the entries.
+  task automatic run_detect();
+    int hops;
+    rise_line = first_decision_line();
+    while ((rise_line - 1) % SCAN_WINDOWS != NOISY_INIT / MIXERS)
+      rise_line++;
+    cycle_limit = longint'(LINE_LENGTH) * (rise_line + DETECT_BOUND + 4);
+    noisy_panel(2);
+    wait_line(rise_line);
+    narrow_step = step_of(NOISY_INIT);
+    narrow_gain = NARROW_GAIN;
+    hops        = hop_cycles.size();
+    while (hop_cycles.size() == hops && panel_line <= rise_line + DETECT_BOUND)
+      wait_line(panel_line + 1);
+  endtask
+
+  function automatic void report_detect();
+    longint rise_cycle;
+    longint hop_cycle;
+    longint first_entry;
+    longint decided;
+    real    total;
+    int     count;
+    rise_cycle = line_cycle(rise_line);
+    if (hop_cycles.size() > 0 && hop_cycles[0] < rise_cycle) begin
+      $display("DETECT hop %0d windows before the rise", (rise_cycle - hop_cycles[0]) / LINE_LENGTH);
+      fail("hop before the rise of the noise");
+      return;
+    end
+    hop_cycle = -1;
+    foreach (hop_cycles[h])
+      if (hop_cycle < 0 && hop_cycles[h] >= rise_cycle)
+        hop_cycle = hop_cycles[h];
+    decided = (hop_cycle >= 0) ? hop_cycle - LINE_LENGTH + PASS_START : longint'(records.size());
+
+    // In-use entries whose two windows both follow the rise
+    first_entry = -1;
+    total       = 0.0;
+    count       = 0;
+    foreach (model.spectrum_log[i]) begin
+      spectrum_record_t w;
+      w = model.spectrum_log[i];
+      if (w.cycle <= rise_cycle || w.cycle > decided || w.entry % CANDIDATES != NOISY_INIT)
+        continue;
+      if (first_entry < 0)
+        first_entry = w.cycle;
+      if (w.cycle == first_entry)
+        continue;
+      total += real'(w.value) / 2.0;
+      count++;
+    end
+    rebuild_reset(NOISY_INIT);
+    rebuild_until(decided);
+    if (count == 0)
+      $display("DETECT factor none, no in-use entry after the rise with both windows");
+    else
+      $display("DETECT factor %0.1f from %0d entries", total / real'(count) / rebuilt_best_mean(), count);
+
+    if (hop_cycle < 0) begin
+      $display("DETECT windows none bound %0d", DETECT_BOUND);
+      fail($sformatf("no hop within %0d windows of the rise", DETECT_BOUND));
+    end else begin
+      int windows;
+      windows = int'((hop_cycle - rise_cycle) / LINE_LENGTH);
+      $display("DETECT windows %0d bound %0d", windows, DETECT_BOUND);
+      if (windows > DETECT_BOUND)
+        fail($sformatf("hop %0d windows after the rise, bound %0d", windows, DETECT_BOUND));
+    end
+  endfunction
+
   task automatic run_axi();
     setup_t s;
     access_t a;
@@ -2517,6 +2857,8 @@
     rst_core_n = 1;
     wait_cycles(8);
     check_reset_values();
+    if (noise_seed == 0)
+      fail("noise_seed must not be 0");
 
     case (test_name)
       "workload":   run_workload();
@@ -2529,6 +2871,8 @@
       "egress":     run_egress();
       "axi":        run_axi();
       "difference": run_difference();
+      "steady":     run_steady();
+      "detect":     run_detect();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
