// ----------------------------------------------------------------
// tfe_model.sv   Bit-exact reference model of the datapath
// ----------------------------------------------------------------

`timescale 1ns / 1ps

package tfe_model_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int LANES       = 8;
  localparam int CHANNELS    = 16;
  localparam int SLOTS       = 32;
  localparam int LINE_LENGTH = 512;
  localparam int CANDIDATES  = 24;
  localparam int HISTORY     = 10;
  localparam int MAX_MIXERS  = 6;
  localparam int BIST_CYCLES = 2568;

  // A pass reads 240 words of every spectrum store, so it cannot end before
  // position 303. Every pass is taken as ended at position 400, which leaves
  // room for stalls; a line that ends in between leaves the pass undecided.
  localparam int PASS_START  = 64;
  localparam int PASS_LENGTH = 240;
  localparam int PASS_DONE   = 400;

  // ----------------------------------------------------------------
  // Inputs of one cycle
  // ----------------------------------------------------------------

  // Register file as the core copies it for a line start in the cycle
  typedef struct packed {
    logic [CANDIDATES-1:0][23:0] cand_step;
    logic [23:0]                 cand_mask;
    logic [4:0]                  sense_init;
    logic [2:0]                  hop_margin;
    logic [2:0]                  learn_shift;
    logic [4:0]                  listen_lines;
    logic [4:0]                  sense_lines;
    logic                        gate_open;
    logic                        hop_en;
    logic                        cfg_reset;
  } regs_t;

  typedef struct packed {
    logic        valid;
    logic [95:0] data;
    logic        line;
    logic        frame;
    logic        bist;
  } cycle_t;

  // One produced result word
  typedef struct packed {
    logic [63:0] word;
    logic        header;
    logic        collided;
    logic [2:0]  lane;
  } result_t;

  // One closed listen window
  typedef struct {
    longint cycle;
    int     base;
    int     lines;
    bit     complete;
    int     in_use;
    int     candidate [MAX_MIXERS];
  } listen_record_t;

  // One hop
  typedef struct {
    longint cycle;
    int     from;
    int     to;
  } hop_record_t;

  // One spectrum store write, lane and entry as seen in the SPECTRUM window
  typedef struct {
    longint      cycle;
    int          lane;
    int          entry;
    int unsigned value;
  } spectrum_record_t;

  function automatic regs_t reset_regs();
    regs_t regs;
    regs              = '0;
    regs.sense_lines  = 5'd3;
    regs.listen_lines = 5'd3;
    regs.learn_shift  = 3'd5;
    regs.hop_margin   = 3'd2;
    regs.cand_mask    = 24'hFFFFFF;
    for (int k = 0; k < CANDIDATES; k++)
      regs.cand_step[k] = 24'(13107 * (k + 4));
    return regs;
  endfunction

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  class tfe_model;

    int mixers;

    // Sine table
    int sine [1024];

    // Line tracker
    bit     locked;
    int     position;
    int     line_index;
    bit     line_full;
    bit     line_bist;
    int     line_early;
    int     line_missing;
    int     frame_count;
    longint cycle_now;

    // Template learner
    bit primed [LANES][2];
    int template_word [LANES][2][SLOTS][CHANNELS];
    bit pair_open [LANES];
    int pair_value [LANES];

    // Shadow copies
    longint last_frame;
    int     listen_lines_before;
    int     sense_lines_before;
    bit hop_en;
    int sense_lines;
    int listen_lines;
    int learn_shift;
    int hop_margin;
    int cand_mask;

    // Sense oscillator and excitation port
    int unsigned sense_phase;
    int unsigned sense_step;
    int          in_use;
    int          exc_line [4];
    bit          hop_line [4];
    bit          hop_now;

    // Sense windows
    bit     window_open [LANES];
    int     window_lines [LANES];
    bit     window_frame [LANES];
    bit     window_invalid [LANES];
    bit     window_straddle [LANES];
    int     window_samples [LANES];
    int     window_index [LANES];
    bit     window_error [LANES];
    int     sum_i [LANES][CHANNELS];
    int     sum_q [LANES][CHANNELS];
    longint wide_i [LANES][CHANNELS];
    longint wide_q [LANES][CHANNELS];
    bit     report_due [LANES][CHANNELS];
    bit     report_discard [LANES][CHANNELS];
    bit     report_error [LANES][CHANNELS];

    // Listen windows
    bit          listen_open;
    int          listen_count;
    bit          listen_bad;
    int          base;
    int          mix_candidate [MAX_MIXERS];
    int unsigned mix_phase [MAX_MIXERS];
    int unsigned mix_step [MAX_MIXERS];
    longint      mix_x [LANES][MAX_MIXERS];
    longint      mix_y [LANES][MAX_MIXERS];
    longint      prev_x [LANES];
    longint      prev_y [LANES];
    bit          prev_valid;

    // Spectrum history and stores
    int unsigned spectrum [LANES][240];
    bit          spectrum_known [LANES][240];
    longint      spectrum_written [LANES][240];
    int          hist_count [CANDIDATES];
    int          hist_pointer [CANDIDATES];

    // Ranking pass
    bit pass_running;
    bit pass_done;
    bit pass_hop;
    int pass_best;
    bit last_hop;
    int last_best;
    int hop_count;

    // BIST edge
    bit bist_before;

    // Outputs and records
    result_t          words [$];
    listen_record_t   listen_log [$];
    hop_record_t      hop_log [$];
    spectrum_record_t spectrum_log [$];
    bit               keep_logs;
    string            corners [$];
    longint           residual_sum;
    longint           residual_count;
    longint           residual_from;
    longint           peak_sum;
    int               slot0_lines;
    int               slot0_differing;
    bit               slot0_differ_now;

    function new(int mixer_count = 4);
      mixers = mixer_count;
      for (int i = 0; i < 1024; i++) begin
        real value;
        value   = 511.0 * $sin(2.0 * 3.14159265358979323846 * i / 1024.0);
        sine[i] = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
      end
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < 240; e++) begin
          spectrum[l][e]         = 0;
          spectrum_known[l][e]   = 0;
          spectrum_written[l][e] = -1;
        end
      keep_logs      = 1;
      residual_from  = 0;
      residual_sum   = 0;
      residual_count = 0;
      peak_sum       = 0;
      reset(0);
    endfunction

    // ----------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------

    function void reset(longint cycle);
      regs_t initial_regs;
      initial_regs = reset_regs();
      cycle_now    = cycle;
      words.delete();

      // Spectrum writes in flight may be lost
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < 240; e++)
          if (bist_before || (spectrum_written[l][e] >= 0 && spectrum_written[l][e] + 64 >= cycle))
            spectrum_known[l][e] = 0;

      locked       = 0;
      position     = 0;
      line_index   = 0;
      line_full    = 0;
      line_bist    = 0;
      line_early   = 0;
      line_missing = 0;
      frame_count  = 0;
      for (int l = 0; l < LANES; l++) begin
        primed[l][0]       = 0;
        primed[l][1]       = 0;
        pair_open[l]       = 0;
        window_open[l]     = 0;
        window_lines[l]    = 0;
        window_frame[l]    = 0;
        window_invalid[l]  = 0;
        window_straddle[l] = 0;
        window_samples[l]  = 0;
        window_index[l]    = 0;
        window_error[l]    = 0;
        prev_x[l]          = 0;
        prev_y[l]          = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          sum_i[l][c]          = 0;
          sum_q[l][c]          = 0;
          wide_i[l][c]         = 0;
          wide_q[l][c]         = 0;
          report_due[l][c]     = 0;
          report_discard[l][c] = 0;
          report_error[l][c]   = 0;
        end
      end
      load_shadows(initial_regs);
      load_shadows(initial_regs);
      last_frame   = -2;
      sense_phase  = 0;
      sense_step   = 0;
      in_use       = 0;
      for (int i = 0; i < 4; i++) begin
        exc_line[i] = 0;
        hop_line[i] = 0;
      end
      hop_now      = 0;
      listen_open  = 0;
      listen_count = 0;
      listen_bad   = 0;
      base         = 0;
      prev_valid   = 0;
      for (int k = 0; k < CANDIDATES; k++) begin
        hist_count[k]   = 0;
        hist_pointer[k] = 0;
      end
      pass_running = 0;
      pass_done    = 0;
      pass_hop     = 0;
      pass_best    = -1;
      last_hop     = 0;
      last_best    = -1;
      hop_count    = 0;
      bist_before  = 0;
    endfunction

    function void load_shadows(regs_t regs);
      listen_lines_before = listen_lines;
      sense_lines_before  = sense_lines;
      hop_en       = regs.hop_en;
      sense_lines  = regs.sense_lines;
      listen_lines = regs.listen_lines;
      learn_shift  = regs.learn_shift;
      hop_margin   = regs.hop_margin;
      cand_mask    = regs.cand_mask;
    endfunction

    // ----------------------------------------------------------------
    // Arithmetic
    // ----------------------------------------------------------------

    static function longint saturate20(longint value);
      if (value > 524287)
        return 524287;
      if (value < -524287)
        return -524287;
      return value;
    endfunction

    static function int unsigned power(longint x, longint y);
      longint a;
      longint b;
      a = saturate20(x >>> 16);
      b = saturate20(y >>> 16);
      return 32'((a * a + b * b) >> 7);
    endfunction

    function bit excluded(int unsigned step, int shift);
      int offset;
      offset = step % 32768;
      if (32768 - offset < offset)
        offset = 32768 - offset;
      return offset < (1 << (15 - (shift + 1)));
    endfunction

    function int sin_of(int unsigned phase);
      return sine[(phase >> 14) & 1023];
    endfunction

    function int cos_of(int unsigned phase);
      return sine[((phase >> 14) + 256) & 1023];
    endfunction

    // ----------------------------------------------------------------
    // Observation
    // ----------------------------------------------------------------

    // exc_phase and exc_hop shown in the cycle after the last step
    function int exc_phase_next();
      return exc_line[3];
    endfunction

    function bit exc_hop_next();
      return hop_line[3];
    endfunction

    function int unsigned primed_image();
      int unsigned image;
      image = 0;
      for (int l = 0; l < LANES; l++)
        for (int b = 0; b < 2; b++)
          if (primed[l][b])
            image |= 1 << (2 * l + b);
      return image;
    endfunction

    function int unsigned status_image();
      return 32'(in_use) | (32'(locked) << 17);
    endfunction

    // ----------------------------------------------------------------
    // One cycle
    // ----------------------------------------------------------------

    function void step(longint cycle, cycle_t in, regs_t regs);
      bit line_start;
      bit sync_error;
      bit frame_start;
      bit lock_now;
      int last_position;
      int next_position;
      int read_bank;
      int write_bank;
      int slot;
      int channel;
      int lane_header;
      int sense_cos;
      int sense_sin;
      int taken;

      cycle_now   = cycle;
      words.delete();
      hop_now     = 0;
      line_start  = 0;
      sync_error  = 0;
      lock_now    = 0;
      lane_header = -1;

      // BIST holds the flags and the history clear
      if (in.bist) begin
        if (pass_running && pass_hop && position >= PASS_START + PASS_LENGTH - 1)
          corners.push_back($sformatf("cycle %0d: BIST began after a ranking pass that may have ended", cycle));
        for (int l = 0; l < LANES; l++) begin
          primed[l][0] = 0;
          primed[l][1] = 0;
        end
        if (!bist_before)
          for (int l = 0; l < LANES; l++)
            for (int e = 0; e < 240; e++)
              spectrum_known[l][e] = 0;
        for (int k = 0; k < CANDIDATES; k++) begin
          hist_count[k]   = 0;
          hist_pointer[k] = 0;
        end
        prev_valid   = 0;
        pass_running = 0;
        pass_done    = 0;
      end else if (bist_before) begin
        // March C- ends on all zeros
        for (int l = 0; l < LANES; l++) begin
          for (int e = 0; e < 240; e++) begin
            spectrum[l][e]       = 0;
            spectrum_known[l][e] = 1;
          end
          for (int b = 0; b < 2; b++)
            for (int s = 0; s < SLOTS; s++)
              for (int c = 0; c < CHANNELS; c++)
                template_word[l][b][s][c] = 0;
        end
      end
      bist_before = in.bist;

      // Tracker
      last_position = position;
      if (!locked) begin
        if (!in.line) begin
          shift_excitation(0);
          return;
        end
        locked     = 1;
        lock_now   = 1;
        line_start = 1;
        position   = 0;
        line_index = 0;
        line_full  = 0;
        line_bist  = 0;
      end else begin
        next_position = (position + 1) % LINE_LENGTH;
        if (in.line) begin
          line_start = 1;
          if (next_position != 0) begin
            sync_error = 1;
            if (line_early < 65535)
              line_early++;
          end
        end else if (next_position == 0) begin
          line_start = 1;
          sync_error = 1;
          if (line_missing < 65535)
            line_missing++;
        end
        position = line_start ? 0 : next_position;
      end
      frame_start = in.line && in.frame;
      if (in.bist)
        line_bist = 1;

      // End of the previous line
      if (line_start && !lock_now) begin
        if (line_full && !line_bist && !in.bist)
          for (int l = 0; l < LANES; l++)
            primed[l][line_index % 2] = 1;
        if (last_position >= 1 && last_position < 7)
          corners.push_back($sformatf("cycle %0d: a line of %0d samples wrote a word that the next line reads at once",
                                      cycle, last_position + 1));
        if (pass_running && pass_hop && frame_start && last_position >= PASS_START + PASS_LENGTH - 1)
          corners.push_back($sformatf("cycle %0d: frame start ended a ranking pass that may have ended", cycle));
        last_hop     = pass_done && pass_hop;
        last_best    = pass_best;
        pass_running = 0;
        pass_done    = 0;
        line_index++;
        line_full    = 0;
        line_bist    = in.bist;
        for (int l = 0; l < LANES; l++)
          pair_open[l] = 0;
      end

      // Line-sync error marks every open window
      if (sync_error) begin
        for (int l = 0; l < LANES; l++)
          if (window_open[l])
            window_error[l] = 1;
        if (listen_open)
          listen_bad = 1;
      end

      // Listen window close, then hop, then shadows
      if (line_start) begin
        if (frame_start)
          frame_count = (frame_count + 1) % 256;
        // The shadow copy of a frame start is loaded two edges later
        if (listen_open && (frame_start || listen_count >= ((cycle == last_frame + 1) ? listen_lines_before
                                                                                      : listen_lines) + 1))
          close_listen(cycle);
        else if (listen_open)
          listen_count++;
        if (frame_start && !lock_now && last_hop) begin
          if (keep_logs)
            hop_log.push_back('{cycle: cycle, from: in_use, to: last_best});
          hist_count[in_use]      = 0;
          hist_pointer[in_use]    = 0;
          hist_count[last_best]   = 0;
          hist_pointer[last_best] = 0;
          prev_valid              = 0;
          in_use                  = last_best;
          hop_now                 = 1;
          if (hop_count < 65535)
            hop_count++;
        end
        if ((frame_start || lock_now) && !regs.cfg_reset)
          load_shadows(regs);
        if (frame_start || lock_now)
          last_frame = cycle;
        if (lock_now) begin
          in_use      = regs.sense_init;
          sense_phase = 0;
        end
        if (frame_start || lock_now)
          sense_step = regs.cand_step[in_use];
        if (!listen_open || listen_count == 0)
          open_listen(regs);
      end

      // Ranking pass
      if (position == PASS_START && !in.bist)
        start_pass(regs);
      if (position == PASS_DONE && pass_running) begin
        pass_running = 0;
        pass_done    = 1;
      end

      // Sense window starts
      if (frame_start)
        for (int l = 0; l < LANES; l++)
          window_frame[l] = 1;
      if (position < LANES * CHANNELS && position % CHANNELS == 0) begin
        int l;
        l = position / CHANNELS;
        if (window_open[l] && !window_frame[l] && cycle == last_frame + 1 && sense_lines != sense_lines_before)
          corners.push_back($sformatf("cycle %0d: lane %0d window start right after a change of SENSE_LINES", cycle, l));
        if (!window_open[l]) begin
          window_open[l]  = 1;
          window_lines[l] = 1;
          window_frame[l] = 0;
        end else if (window_frame[l] || window_lines[l] >= sense_lines + 1) begin
          close_sense(l, in.bist);
          if (!in.bist)
            lane_header = l;
        end else begin
          window_lines[l]++;
        end
      end
      if (hop_now)
        for (int l = 1; l < LANES; l++)
          if (window_open[l])
            window_straddle[l] = 1;

      // Header ahead of the sense words of the cycle
      if (lane_header >= 0) begin
        result_t header;
        header.word     = header_word(lane_header);
        header.header   = 1;
        header.collided = 0;
        header.lane     = 3'(lane_header);
        words.push_back(header);
      end

      // Samples
      read_bank  = (line_index + 1) % 2;
      write_bank = line_index % 2;
      slot       = position / CHANNELS;
      channel    = position % CHANNELS;
      if (position == LINE_LENGTH - 1)
        line_full = 1;
      sense_cos = cos_of(sense_phase);
      sense_sin = sin_of(sense_phase);
      if (position == 0) begin
        slot0_differ_now = 0;
        slot0_lines++;
      end
      taken = -1;
      for (int l = 0; l < LANES; l++) begin
        int x;
        int t_eff;
        int t_new;
        int r;
        bit bank_primed;
        x           = int'($signed(in.data[12 * l +: 12]));
        bank_primed = primed[l][read_bank] && !in.bist;
        t_eff       = bank_primed ? template_word[l][read_bank][slot][channel] : 0;
        r           = x - ((t_eff + 8) >>> 4);
        if (!in.valid)
          t_new = t_eff;
        else if (bank_primed)
          t_new = t_eff + ((16 * x - t_eff) >>> (learn_shift + 1));
        else
          t_new = 16 * x;

        // Sensitivity of the bank check at slot 0
        if (slot == 0 && bank_primed && primed[l][write_bank] && !slot0_differ_now
            && ((template_word[l][0][0][channel] + 8) >>> 4) != ((template_word[l][1][0][channel] + 8) >>> 4)) begin
          slot0_differ_now = 1;
          slot0_differing++;
        end

        // Pair write
        if (channel % 2 == 0) begin
          pair_open[l]  = 1;
          pair_value[l] = t_new;
        end else if (pair_open[l]) begin
          pair_open[l] = 0;
          if (!in.bist) begin
            template_word[l][write_bank][slot][channel - 1] = pair_value[l];
            template_word[l][write_bank][slot][channel]     = t_new;
          end
        end

        // Window qualifiers
        if (!bank_primed) begin
          if (window_open[l])
            window_invalid[l] = 1;
          listen_bad = 1;
        end

        // Sense report and accumulation
        if (report_due[l][channel]) begin
          if (!report_discard[l][channel]) begin
            result_t word;
            word.word     = {1'b0, 7'(CHANNELS * l + channel), 28'(sum_i[l][channel] >>> 4),
                             28'(sum_q[l][channel] >>> 4)};
            word.header   = 0;
            word.lane     = 3'(l);
            word.collided = (taken >= 0);
            if (taken < 0)
              taken = l;
            if (!report_error[l][channel] && (longint'(sum_i[l][channel]) != wide_i[l][channel]
                                              || longint'(sum_q[l][channel]) != wide_q[l][channel]))
              corners.push_back($sformatf("cycle %0d: sums of channel %0d wrapped without a line-sync error",
                                          cycle, CHANNELS * l + channel));
            words.push_back(word);
          end
          report_due[l][channel] = 0;
          sum_i[l][channel]      = 0;
          sum_q[l][channel]      = 0;
          wide_i[l][channel]     = 0;
          wide_q[l][channel]     = 0;
        end
        if (in.valid && window_open[l]) begin
          longint magnitude;
          sum_i[l][channel]  += r * sense_cos;
          sum_q[l][channel]  += r * sense_sin;
          wide_i[l][channel] += longint'(r * sense_cos);
          wide_q[l][channel] += longint'(r * sense_sin);
          magnitude = (wide_i[l][channel] < 0) ? -wide_i[l][channel] : wide_i[l][channel];
          if (magnitude > peak_sum)
            peak_sum = magnitude;
          magnitude = (wide_q[l][channel] < 0) ? -wide_q[l][channel] : wide_q[l][channel];
          if (magnitude > peak_sum)
            peak_sum = magnitude;
          window_samples[l]++;
        end
        if (in.valid && cycle >= residual_from) begin
          residual_sum += (r < 0) ? -r : r;
          residual_count++;
        end

        // Listen mixers
        if (in.valid && listen_open)
          for (int m = 0; m < mixers; m++) begin
            int mix_cos;
            int mix_sin;
            if (mix_candidate[m] == in_use) begin
              mix_cos = sense_cos;
              mix_sin = sense_sin;
            end else begin
              mix_cos = cos_of(mix_phase[m]);
              mix_sin = sin_of(mix_phase[m]);
            end
            mix_x[l][m] += longint'(r * mix_cos);
            mix_y[l][m] += longint'(r * mix_sin);
          end
      end

      // Oscillators
      for (int m = 0; m < mixers; m++)
        mix_phase[m] = (mix_phase[m] + mix_step[m]) & 24'hFFFFFF;
      shift_excitation(sense_phase >> 16);
      sense_phase = (sense_phase + sense_step) & 24'hFFFFFF;
    endfunction

    // ----------------------------------------------------------------
    // Steps of a cycle
    // ----------------------------------------------------------------

    function void shift_excitation(int phase_top);
      for (int i = 3; i > 0; i--) begin
        exc_line[i] = exc_line[i - 1];
        hop_line[i] = hop_line[i - 1];
      end
      exc_line[0] = phase_top;
      hop_line[0] = hop_now;
    endfunction

    // Fields of the window that closed in this cycle
    int closed_lines [LANES];
    bit closed_invalid [LANES];
    bit closed_straddle [LANES];
    int closed_samples [LANES];
    int closed_index [LANES];

    function logic [63:0] header_word(int l);
      return {1'b1, 3'(l), 5'(in_use), 6'(closed_lines[l]), closed_invalid[l], closed_straddle[l], 8'd0,
              15'(closed_samples[l]), 16'(closed_index[l]), 8'(frame_count)};
    endfunction

    function void close_sense(int l, bit discard);
      closed_lines[l]    = window_lines[l];
      closed_invalid[l]  = window_invalid[l] || window_error[l];
      closed_straddle[l] = window_straddle[l];
      closed_samples[l]  = window_samples[l];
      closed_index[l]    = window_index[l];
      for (int c = 0; c < CHANNELS; c++) begin
        if (report_due[l][c])
          corners.push_back($sformatf("cycle %0d: lane %0d closed a window before channel %0d reported the last one",
                                      cycle_now, l, c));
        report_due[l][c]     = 1;
        report_discard[l][c] = discard;
        report_error[l][c]   = window_error[l];
      end
      window_lines[l]    = 1;
      window_frame[l]    = 0;
      window_invalid[l]  = 0;
      window_straddle[l] = 0;
      window_samples[l]  = 0;
      window_error[l]    = 0;
      window_index[l]    = (window_index[l] + 1) % 65536;
    endfunction

    function void open_listen(regs_t regs);
      listen_open  = 1;
      listen_count = 1;
      listen_bad   = 0;
      for (int m = 0; m < mixers; m++) begin
        mix_candidate[m] = (base + m) % CANDIDATES;
        mix_phase[m]     = 0;
        mix_step[m]      = regs.cand_step[mix_candidate[m]];
        for (int l = 0; l < LANES; l++) begin
          mix_x[l][m] = 0;
          mix_y[l][m] = 0;
        end
      end
    endfunction

    function void write_entry(int k, int l, int unsigned value);
      int entry;
      entry = hist_pointer[k] * CANDIDATES + k;
      spectrum[l][entry]         = value;
      spectrum_known[l][entry]   = 1;
      spectrum_written[l][entry] = cycle_now;
      if (keep_logs)
        spectrum_log.push_back('{cycle: cycle_now, lane: l, entry: entry, value: value});
    endfunction

    function void close_listen(longint cycle);
      listen_record_t record;
      bit complete;
      complete = (listen_count == listen_lines + 1) && !listen_bad;
      record.cycle    = cycle;
      record.base     = base;
      record.lines    = listen_count;
      record.complete = complete;
      record.in_use   = in_use;
      for (int m = 0; m < MAX_MIXERS; m++)
        record.candidate[m] = (m < mixers) ? mix_candidate[m] : -1;
      if (keep_logs)
        listen_log.push_back(record);
      if (complete) begin
        for (int m = 0; m < mixers; m++) begin
          int k;
          bit write;
          k     = mix_candidate[m];
          write = 1;
          if (k == in_use) begin
            write = prev_valid;
            for (int l = 0; l < LANES; l++)
              if (prev_valid)
                write_entry(k, l, power(mix_x[l][m] - prev_x[l], mix_y[l][m] - prev_y[l]));
            for (int l = 0; l < LANES; l++) begin
              prev_x[l] = mix_x[l][m];
              prev_y[l] = mix_y[l][m];
            end
            prev_valid = 1;
          end else begin
            for (int l = 0; l < LANES; l++)
              write_entry(k, l, power(mix_x[l][m], mix_y[l][m]));
          end
          if (write) begin
            hist_pointer[k] = (hist_pointer[k] + 1) % HISTORY;
            if (hist_count[k] < HISTORY)
              hist_count[k]++;
          end
        end
        base = (base + mixers) % CANDIDATES;
      end
      listen_count = 0;
    endfunction

    function void start_pass(regs_t regs);
      int unsigned score [CANDIDATES];
      bit          usable [CANDIDATES];
      bit          ready;
      int          best;
      for (int k = 0; k < CANDIDATES; k++) begin
        usable[k] = cand_mask[k] && !excluded(regs.cand_step[k], learn_shift);
        score[k]  = 0;
        for (int h = 0; h < hist_count[k]; h++)
          for (int l = 0; l < LANES; l++)
            if (spectrum[l][h * CANDIDATES + k] > score[k])
              score[k] = spectrum[l][h * CANDIDATES + k];
      end
      ready = hist_count[in_use] == HISTORY;
      best  = -1;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (k == in_use || !usable[k])
          continue;
        if (hist_count[k] < HISTORY)
          ready = 0;
        if (hist_count[k] > 0 && (best < 0 || score[k] < score[best]))
          best = k;
      end
      pass_running = 1;
      pass_done    = 0;
      pass_best    = best;
      pass_hop     = hop_en && ready && best >= 0
                     && ((longint'(score[best]) << hop_margin) < longint'(score[in_use]));
    endfunction

  endclass

endpackage
