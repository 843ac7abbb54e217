// ----------------------------------------------------------------
// model_schedule_tb.sv   Candidate schedule of the model, every mixer count
// ----------------------------------------------------------------

module model_schedule_tb;

  import tfe_model_pkg::*;

  localparam int LINES = 64;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", text);
  endtask

  // Scan windows of one mixer count
  function automatic int scan_windows(int mixers);
    return (CANDIDATES + mixers - 1) / mixers;
  endfunction

  // Drive the model alone over whole lines
  task automatic run_lines(tfe_model model, regs_t regs, int lines, int frame_lines, ref longint cycle);
    cycle_t in;
    int unsigned seed;
    seed = 32'h1234_5678;
    for (int n = 0; n < lines; n++) begin
      for (int p = 0; p < LINE_LENGTH; p++) begin
        in.valid = 1;
        in.line  = (p == 0);
        in.frame = (p == 0) && (n % frame_lines == 0);
        in.bist  = 0;
        for (int l = 0; l < LANES; l++) begin
          seed = seed ^ (seed << 13);
          seed = seed ^ (seed >> 17);
          seed = seed ^ (seed << 5);
          in.data[12 * l +: 12] = 12'($signed(seed % 401) - 200);
        end
        model.step(cycle, in, regs);
        cycle++;
      end
    end
  endtask

  // Candidates of one table row
  function automatic bit row_matches(listen_record_t record, int mixers, int window);
    for (int m = 0; m < mixers; m++)
      if (record.candidate[m] != (window * mixers + m) % CANDIDATES)
        return 0;
    return 1;
  endfunction

  // ----------------------------------------------------------------
  // Sine table
  // ----------------------------------------------------------------

  task automatic check_sine();
    tfe_model model;
    model = new(4);
    if (model.sine[0] != 0 || model.sine[256] != 511 || model.sine[512] != 0 || model.sine[768] != -511)
      fail("sine table quadrant points");
    if (model.sine[128] != 361 || model.sine[1] != 3)
      fail($sformatf("sine table values %0d %0d", model.sine[128], model.sine[1]));
    for (int i = 0; i < 512; i++)
      if (model.sine[i + 512] != -model.sine[i])
        fail($sformatf("sine table symmetry at %0d", i));
  endtask

  // ----------------------------------------------------------------
  // Schedule of full windows
  // ----------------------------------------------------------------

  task automatic check_schedule(int mixers);
    tfe_model model;
    regs_t regs;
    longint cycle;
    int complete;
    bit covered [CANDIDATES];
    int covered_count;
    int cover_windows;

    model             = new(mixers);
    regs              = reset_regs();
    regs.listen_lines = 0;
    cycle             = 0;
    run_lines(model, regs, LINES, 1000, cycle);

    // First window reads unprimed banks
    if (model.listen_log.size() < LINES - 1)
      fail($sformatf("M=%0d: %0d listen windows", mixers, model.listen_log.size()));
    if (model.listen_log[0].complete)
      fail($sformatf("M=%0d: window of the locking line was complete", mixers));

    // Rows of the table
    complete = 0;
    foreach (model.listen_log[i]) begin
      listen_record_t record;
      record = model.listen_log[i];
      if (!record.complete)
        continue;
      if (!row_matches(record, mixers, complete))
        fail($sformatf("M=%0d: window %0d measures %0d.. instead of %0d..", mixers, complete,
                       record.candidate[0], (complete * mixers) % CANDIDATES));
      complete++;
    end

    // Windows to measure every candidate
    covered_count = 0;
    cover_windows = 0;
    foreach (covered[k])
      covered[k] = 0;
    foreach (model.listen_log[i]) begin
      if (!model.listen_log[i].complete)
        continue;
      cover_windows++;
      for (int m = 0; m < mixers; m++)
        if (!covered[model.listen_log[i].candidate[m]]) begin
          covered[model.listen_log[i].candidate[m]] = 1;
          covered_count++;
        end
      if (covered_count == CANDIDATES)
        break;
    end
    if (covered_count != CANDIDATES || cover_windows != scan_windows(mixers))
      fail($sformatf("M=%0d: %0d candidates after %0d windows", mixers, covered_count, cover_windows));

    // History after the scans
    for (int k = 0; k < CANDIDATES; k++) begin
      int measured;
      int expected;
      measured = 0;
      foreach (model.listen_log[i])
        if (model.listen_log[i].complete)
          for (int m = 0; m < mixers; m++)
            if (model.listen_log[i].candidate[m] == k)
              measured++;
      expected = (k == model.in_use) ? measured - 1 : measured;
      if (expected > HISTORY)
        expected = HISTORY;
      if (model.hist_count[k] != expected)
        fail($sformatf("M=%0d: candidate %0d has %0d entries, expected %0d", mixers, k, model.hist_count[k], expected));
    end

    $display("M=%0d: %0d complete windows, all 24 candidates in %0d windows", mixers, complete, cover_windows);
  endtask

  // ----------------------------------------------------------------
  // Short windows leave the base
  // ----------------------------------------------------------------

  task automatic check_short(int mixers);
    tfe_model model;
    regs_t regs;
    longint cycle;
    int short_count;

    model             = new(mixers);
    regs              = reset_regs();
    regs.listen_lines = 1;
    cycle             = 0;
    run_lines(model, regs, 40, 5, cycle);

    short_count = 0;
    for (int i = 1; i + 1 < model.listen_log.size(); i++) begin
      listen_record_t record;
      record = model.listen_log[i];
      if (record.lines != 1)
        continue;
      short_count++;
      if (record.complete)
        fail($sformatf("M=%0d: short window at cycle %0d was complete", mixers, record.cycle));
      if (model.listen_log[i + 1].base != record.base)
        fail($sformatf("M=%0d: short window moved the base from %0d to %0d", mixers, record.base,
                       model.listen_log[i + 1].base));
    end
    if (short_count < 6)
      fail($sformatf("M=%0d: %0d short windows", mixers, short_count));
  endtask

  initial begin
    check_sine();
    for (int mixers = 1; mixers <= MAX_MIXERS; mixers++) begin
      check_schedule(mixers);
      check_short(mixers);
    end
    if (errors == 0)
      $display("MODEL SCHEDULE PASS");
    else
      $display("MODEL SCHEDULE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
