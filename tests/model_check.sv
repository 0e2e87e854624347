module model_check;
  import sdd_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void expect_value(string what, longint got, longint want);
    if (got == want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %0d (%h), expected %0d (%h)", what, got, got, want, want);
    end
  endfunction

  // Clear every metric and factor, then set timings, shifts and threshold.
  function automatic void decision_setup(sdd_model model, int t0, int t1, int t2, int t3,
                                         int ws0, int ws1, int ws2, int ws3, logic [31:0] threshold);
    model.timings = '{t0, t1, t2, t3};
    model.weight_shifts = '{ws0, ws1, ws2, ws3};
    model.threshold = threshold;
    foreach (model.factors[a, b]) model.factors[a][b] = 0;
    foreach (model.metrics[a, h]) model.metrics[a][h] = 0;
  endfunction

  // CODE AND CORRELATION
  task automatic check_code();
    logic [5:0] state = 6'b000001;
    int ones = 0;

    // Register from the specification, s0 out, next {s0 ^ s1, s5..s1}.
    for (int i = 0; i < 63; i++) begin
      expect_value($sformatf("register bit %0d", i), state[0], CODE_BITS[i]);
      ones += state[0];
      state = {state[0] ^ state[1], state[5:1]};
    end
    expect_value("register period", state, 6'b000001);

    // By hand from 0x...C5E51841, low nibbles 1, 4, 8, 1, 5: b0 = 1, b1..b5 = 0,
    // b6 = 1, b11 = 1, b12 = 1, b16 = 1, b62 = 1 (top nibble 7), and 32 ones.
    expect_value("b0", CODE_BITS[0], 1);
    expect_value("b1", CODE_BITS[1], 0);
    expect_value("b5", CODE_BITS[5], 0);
    expect_value("b6", CODE_BITS[6], 1);
    expect_value("b11", CODE_BITS[11], 1);
    expect_value("b12", CODE_BITS[12], 1);
    expect_value("b16", CODE_BITS[16], 1);
    expect_value("b62", CODE_BITS[62], 1);
    expect_value("ones", ones, 32);

    // R(d) over S(q): 126 at d = 0, 62 at d = 1 and 125, -2 elsewhere.
    for (int d = 0; d < 126; d++) begin
      int sum = 0;
      for (int q = 0; q < 126; q++) sum += sample_chip(q) * sample_chip(q + d);
      expect_value($sformatf("R(%0d)", d), sum,
                   (d == 0) ? 126 : (d == 1 || d == 125) ? 62 : -2);
    end
  endtask

  // CHIPS
  task automatic check_chips();
    // chip = S((n - t - l + 32k) mod 126) = c of half that index, c = -1 where b = 1.
    expect_value("chip(0,0,0,0) S(0)=c0", chip(0, 0, 0, 0), -1);
    expect_value("chip(0,0,0,2) S(2)=c1", chip(0, 0, 0, 2), 1);
    expect_value("chip(0,0,1,0) S(125)=c62", chip(0, 0, 1, 0), -1);
    expect_value("chip(0,1,0,0) S(32)=c16", chip(0, 1, 0, 0), -1);
    expect_value("chip(5,2,1,10) S(68)=c34", chip(5, 2, 1, 10), 1);
    expect_value("chip(100,3,0,7) S(3)=c1", chip(100, 3, 0, 7), 1);
    expect_value("chip(125,0,1,0) S(0)=c0", chip(125, 0, 1, 0), -1);
    expect_value("chip(7,1,1,0) S(24)=c12", chip(7, 1, 1, 0), -1);
    expect_value("chip(20,2,0,62) S(106)=c53", chip(20, 2, 0, 62), 1);

    // Position: chip(t, k, l, n) = S(n - pos(t, k, l)) for every case.
    for (int t = 0; t < 126; t++)
      for (int h = 0; h < 8; h++)
        for (int n = 0; n < 126; n++)
          if (chip(t, h >> 1, h & 1, n) != sample_chip(modulo126(n - position(t, h >> 1, h & 1)))) begin
            expect_value($sformatf("chip against pos t=%0d h=%0d n=%0d", t, h, n), 0, 1);
            return;
          end
    passed++;
  endtask

  // ARITHMETIC RULES
  task automatic check_rules();
    // sat28 clamps at 2^27 - 1 and -2^27.
    expect_value("sat28 high", sat28(134217728), 134217727);
    expect_value("sat28 top", sat28(134217727), 134217727);
    expect_value("sat28 low", sat28(-134217729), -134217728);
    expect_value("sat28 bottom", sat28(-134217728), -134217728);
    expect_value("sat28 pass", sat28(-5), -5);

    // Shift: smallest s with peak >> s <= 63, so 63 -> 0, 64 -> 1, 2047 -> 5, 2048 -> 6.
    expect_value("shift 0", weight_shift_for(0), 0);
    expect_value("shift 63", weight_shift_for(63), 0);
    expect_value("shift 64", weight_shift_for(64), 1);
    expect_value("shift 2047", weight_shift_for(2047), 5);
    expect_value("shift 2048", weight_shift_for(2048), 6);
    expect_value("shift 63 << 9", weight_shift_for(63 << 9), 9);
    expect_value("shift 16128", weight_shift_for(16128), 8);

    // Weight: min(63, |C| >> s). 2047 >> 5 = 63, 2048 >> 6 = 32, -378 >> 2 = 94 -> 63.
    expect_value("weight 2047 s5", new_weight(2047, 5), 63);
    expect_value("weight 2048 s6", new_weight(2048, 6), 32);
    expect_value("weight -378 s2", new_weight(-378, 2), 63);
    expect_value("weight -246 s2", new_weight(-246, 2), 61);
    expect_value("weight 4 s3", new_weight(4, 3), 0);

    // Factor: 1024 x 8000 / 16000 = 512, 1024 x 160 / 16000 = 10.24 -> 10,
    // 1024 x 160 / 4 = 40960 -> 4095, and 0 for an empty pen.
    expect_value("factor 512", factor(8000, 16000), 512);
    expect_value("factor floor", factor(160, 16000), 10);
    expect_value("factor clamp", factor(160, 4), 4095);
    expect_value("factor 4096 clamp", factor(4, 1), 4095);
    expect_value("factor 4095", factor(4095, 1024), 4095);
    expect_value("factor empty", factor(0, 0), 0);

    // Centroid: weights 2 at E' = 3 and 1 at E' = 4 give 16 x 10 / 3 = 53.3 -> 53.
    expect_value("centroid", centroid(10, 3), 53);
    expect_value("centroid empty", centroid(0, 0), 0);

    // Cancellation with M_a = 1000, K = 700: P = floor(700000 / 1024) = 683.
    // d = 0: 683, d = 1 or 125: floor(683 x 126 / 256) = 336, else floor(-2732 / 256) = -11.
    expect_value("cancel d=0", cancel(5000, 1000, 700, 0), 5000 - 683);
    expect_value("cancel d=1", cancel(5000, 1000, 700, 1), 5000 - 336);
    expect_value("cancel d=125", cancel(5000, 1000, 700, 125), 5000 - 336);
    expect_value("cancel d=2", cancel(5000, 1000, 700, 2), 5000 + 11);
    // Negative M_a = -1000: P = floor(-683.6) = -684; d = 1: floor(-86184 / 256) = -337.
    expect_value("cancel negative", cancel(0, -1000, 700, 1), 337);
  endtask

  // DECISIONS (metrics set directly)
  task automatic check_decisions();
    sdd_model model = new();

    // Case 1: every r, clamp, early slip, late slip and an absent late pen.
    // t = {20, 19, 20, 20}, ws = {15, 0, 0, 0}, threshold 6000.
    // Pen 0 is first (100000 x 2^15 beats 2^27 - 101), h0, and 4 x 24999 < 100000, so
    // it slips earlier to 19. Its position is 20.
    // Pen 1 (K = 1024, P = 100000): pos 19 d = 125 -> 1000 - 49218 = -48218,
    //   pos 20 d = 0 -> 2000 - 100000 = -98000, others r = -4 -> +1563 (floor -1562.5).
    // Pen 2 (K = 300, P = floor(29296.875) = 29296): h0 d = 0 -> 20704,
    //   h1 d = 1 -> 40000 - floor(14419.1) = 25581, others floor(-457.75) = -458, so 458.
    // Pen 3 (K = 4095, P = 399902): h0 d = 0 -> -134617602 clamps to -2^27,
    //   h1 d = 1 -> -196826, h2 d = 94 -> 134217627 + 6249 clamps to 2^27 - 1.
    // Then pen 3 (h2, 4 x 6249 < M, earlier, t 19), pen 2 (h1 late won, later, t 21),
    // pen 1 (h3 = 3500 + 1563 = 5063 < 6000, absent, keeps t 19 although late won).
    decision_setup(model, 20, 19, 20, 20, 15, 0, 0, 0, 6000);
    model.factors[0][1] = 1024;
    model.factors[0][2] = 300;
    model.factors[0][3] = 4095;
    model.metrics[0] = '{100000, 24999, 5, 5, 5, 5, 5, 5};
    model.metrics[1] = '{1000, 2000, 3000, 3500, 0, 0, 0, 0};
    model.metrics[2] = '{50000, 40000, 0, 0, 0, 0, 0, 0};
    model.metrics[3] = '{-134217700, 0, 134217627, 0, 0, 0, 0, 0};
    model.decide();
    expect_value("case 1 order 0", model.decided_order[0], 0);
    expect_value("case 1 order 1", model.decided_order[1], 3);
    expect_value("case 1 order 2", model.decided_order[2], 2);
    expect_value("case 1 order 3", model.decided_order[3], 1);
    expect_value("case 1 pen 1 d=125", model.decision_metrics[1][0], -48218);
    expect_value("case 1 pen 1 d=0", model.decision_metrics[1][1], -98000);
    expect_value("case 1 pen 1 r=-4", model.decision_metrics[1][2], 4563);
    expect_value("case 1 pen 2 d=0", model.decision_metrics[2][0], 20704);
    expect_value("case 1 pen 2 d=1", model.decision_metrics[2][1], 25581);
    expect_value("case 1 pen 2 r=-4", model.decision_metrics[2][2], 458);
    expect_value("case 1 pen 3 clamp low", model.decision_metrics[3][0], -134217728);
    expect_value("case 1 pen 3 d=1", model.decision_metrics[3][1], -196826);
    expect_value("case 1 pen 3 clamp high", model.decision_metrics[3][2], 134217727);
    expect_value("case 1 slip 0", model.decided_slip[0], 2);
    expect_value("case 1 slip 1", model.decided_slip[1], 0);
    expect_value("case 1 slip 2", model.decided_slip[2], 1);
    expect_value("case 1 slip 3", model.decided_slip[3], 2);
    expect_value("case 1 present 1", model.decided_present[1], 0);
    expect_value("case 1 present 3", model.decided_present[3], 1);
    expect_value("case 1 late 1", model.decided_late[1], 1);
    expect_value("case 1 metric 3", model.decided_metric[3], 134217727);
    expect_value("case 1 metric 1", model.decided_metric[1], 5063);
    expect_value("case 1 t0", model.timing(0), 19);
    expect_value("case 1 t1", model.timing(1), 19);
    expect_value("case 1 t2", model.timing(2), 21);
    expect_value("case 1 t3", model.timing(3), 19);
    // Nothing but the timing word has been written.
    expect_value("word 0 unknown", model.sram9_known(0), 0);
    model.host_write(0, 32'h12, 4'b0001);
    expect_value("word 0 part known", model.sram9_known(0), 0);
    expect_value("case 1 timing word known", model.sram9_known(TIMING_WORD), 1);
    // Timing word bytes {t3, t2, t1, t0} = {19, 21, 19, 19}.
    expect_value("case 1 timing word", model.sram9(TIMING_WORD), 32'h13151313);

    // Case 2: ties. ws = {0, 2, 0, 1}, threshold 9, t = {125, 5, 64, 0}, K = 0.
    // Scaled bests: pen 0 h1 9, pen 1 h0 (h0 = h1) 36, pen 2 h2 36, pen 3 h0 18 x 2 = 36.
    // Order 1, 2, 3, 0. Pen 1: 4 x 9 < 9 fails, no slip. Pen 2: 4 x 9 < 36 fails,
    // no slip. Pen 3: 0 < 18, earlier, 0 -> 125. Pen 0: h1 wins over h2 and h4 (equal),
    // late, present at 9 >= 9, 125 -> 0.
    decision_setup(model, 125, 5, 64, 0, 0, 2, 0, 1, 9);
    model.metrics[0] = '{7, 9, 9, 3, 9, 0, 0, 0};
    model.metrics[1] = '{9, 9, 0, 0, 0, 0, 0, 0};
    model.metrics[2] = '{0, 0, 36, 9, 0, 0, 0, 0};
    model.metrics[3] = '{18, 0, 0, 0, 0, 0, 0, 0};
    model.decide();
    expect_value("case 2 order 0", model.decided_order[0], 1);
    expect_value("case 2 order 1", model.decided_order[1], 2);
    expect_value("case 2 order 2", model.decided_order[2], 3);
    expect_value("case 2 order 3", model.decided_order[3], 0);
    expect_value("case 2 late 0", model.decided_late[0], 1);
    expect_value("case 2 shift 0", model.decided_shift[0], 0);
    expect_value("case 2 late 1", model.decided_late[1], 0);
    expect_value("case 2 shift 2", model.decided_shift[2], 1);
    expect_value("case 2 present 0", model.decided_present[0], 1);
    expect_value("case 2 slip 2", model.decided_slip[2], 0);
    expect_value("case 2 slip 3", model.decided_slip[3], 2);
    expect_value("case 2 slip 0", model.decided_slip[0], 1);
    // Timing word bytes {125, 64, 5, 0}.
    expect_value("case 2 timing word", model.sram9(TIMING_WORD), 32'h7D400500);

    // Case 3: no positive metric. Threshold 0, ws = 0. Bests: pen 0 -5, pen 1 0,
    // pen 2 -1 (h1), pen 3 0. Order 1, 3, 2, 0, all absent because M > 0 fails.
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    model.metrics[0] = '{-5, -5, -5, -5, -5, -5, -5, -5};
    model.metrics[2] = '{-3, -1, -7, -7, -7, -7, -7, -7};
    model.decide();
    expect_value("case 3 order 0", model.decided_order[0], 1);
    expect_value("case 3 order 1", model.decided_order[1], 3);
    expect_value("case 3 order 2", model.decided_order[2], 2);
    expect_value("case 3 order 3", model.decided_order[3], 0);
    expect_value("case 3 present 1", model.decided_present[1], 0);
    expect_value("case 3 shift 2", model.decided_shift[2], 0);
    expect_value("case 3 late 2", model.decided_late[2], 1);

    // Case 4: the threshold is unsigned. 0x80000000 = 2^31; pen 0 65536 x 2^15 = 2^31
    // is present (earlier slip, 0 -> 125), pen 1 65535 x 2^15 is not.
    decision_setup(model, 0, 0, 0, 0, 15, 15, 0, 0, 32'h80000000);
    model.metrics[0][0] = 65536;
    model.metrics[1][0] = 65535;
    model.decide();
    expect_value("case 4 present 0", model.decided_present[0], 1);
    expect_value("case 4 present 1", model.decided_present[1], 0);
    expect_value("case 4 t0", model.timing(0), 125);
    expect_value("case 4 t1", model.timing(1), 0);

    // Case 5: stepping B, change 1. Pen 0 (1000 at h0, t 0) is absent under threshold 2000,
    // K_01 = 1024. Pen 1 h0 (d = 0) keeps 500 with the respin, else 500 - 1000 = -500.
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 2000);
    model.factors[0][1] = 1024;
    model.metrics[0][0] = 1000;
    model.metrics[1][0] = 500;
    model.decide();
    expect_value("case 5 base", model.decision_metrics[1][0], -500);
    model.stepping_b = 1;
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 2000);
    model.factors[0][1] = 1024;
    model.metrics[0][0] = 1000;
    model.metrics[1][0] = 500;
    model.decide();
    expect_value("case 5 stepping B", model.decision_metrics[1][0], 500);

    // Case 6: SLIP_SEEN, stepping B. Threshold 2000. Pen 0 (h1 = 1000 wins, late) is absent
    // and keeps t 0, so the bit stays clear; pen 1 then gets 3000 at h1 (late, present) and
    // slips later to 1, which sets it. A clear drops it, and stepping A never sets it.
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 2000);
    model.clear_slip_seen();
    model.metrics[0][1] = 1000;
    model.decide();
    expect_value("case 6 absent late no slip", model.decided_slip[0], 0);
    expect_value("case 6 absent pen leaves the bit", model.slip_seen, 0);
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 2000);
    model.metrics[1][1] = 3000;
    model.decide();
    expect_value("case 6 present late slips", model.decided_slip[1], 1);
    expect_value("case 6 present pen sets the bit", model.slip_seen, 1);
    model.clear_slip_seen();
    expect_value("case 6 cleared", model.slip_seen, 0);
    model.stepping_b = 0;
    decision_setup(model, 0, 0, 0, 0, 0, 0, 0, 0, 2000);
    model.metrics[1][1] = 3000;
    model.decide();
    expect_value("case 6 stepping A slips", model.decided_slip[1], 1);
    expect_value("case 6 stepping A leaves the bit", model.slip_seen, 0);
  endtask

  // STIMULUS
  task automatic check_stimulus();
    sdd_stimulus stimulus = new();
    logic signed [7:0] samples[96];
    int outside = 0, low = 0, high = 0;

    // Set 0, pen 0 (T 0, K 1) chip S(32) = -1, pen 2 (T 0, K 1) the same:
    // E0 3 x -1 + 100 x -1 + 50 x -1 clips to -128, E1 -100 and -50 give +127.
    stimulus.true_timing = '{0, 10, 0, 0};
    stimulus.symbol = '{1, 2, 1, 0};
    stimulus.amplitude[0][0] = 100;
    stimulus.amplitude[2][0] = 50;
    stimulus.amplitude[0][1] = -100;
    stimulus.amplitude[2][1] = -50;
    // Pen 1 (T 10, K 2) at set 0: S(0 - 10 + 64) = S(54) = c27 = +1.
    stimulus.amplitude[1][2] = 2;
    stimulus.amplitude[0][2] = 3;
    stimulus.make_set(0, samples);
    expect_value("clip low", samples[0], -128);
    expect_value("clip high", samples[1], 127);
    expect_value("two pens", samples[2], -1);
    expect_value("silent", samples[3], 0);

    // Noise stays within +-3 and reaches both ends.
    foreach (stimulus.amplitude[a, e]) stimulus.amplitude[a][e] = 0;
    stimulus.noise = 3;
    stimulus.set_seed(7);
    for (int n = 0; n < 20; n++) begin
      stimulus.make_set(n, samples);
      for (int e = 0; e < 96; e++) begin
        if (samples[e] < -3 || samples[e] > 3) outside++;
        if (samples[e] == -3) low++;
        if (samples[e] == 3) high++;
      end
    end
    expect_value("noise outside", outside, 0);
    expect_value("noise low end", low > 0, 1);
    expect_value("noise high end", high > 0, 1);
  endtask

  // CLEAN TWO-PEN SYMBOL
  // Pen 0: T 0, K 1 (pos 94), amplitude 3 at E0..3.
  // Pen 1: T 10, K 2 (pos 10 + 188 - 126 = 72), amplitude 2 at E2..5 and E50, 1 at E53.
  // Host weights 1 for pen 0 at E0..3 and pen 1 at E2..5, timing word {0, 0, 10, 0},
  // K_01 = 512, K_02 = 1024, other factors 0, WSHIFT 0x1022, threshold 4032.
  // A lost partial symbol of noise comes first, so the first symbol overwrites it.
  task automatic check_symbols();
    sdd_model model = new();
    sdd_stimulus stimulus = new();
    logic signed [7:0] samples[96];
    report_t report;

    for (int word = 0; word < 256; word++) model.host_write(word, 0, 4'b1111);
    for (int e = 0; e < 4; e++) begin
      model.host_write(weight_word(0, e), 1, 4'b0001);
      model.host_write(weight_word(1, e + 2), 1, 4'b0001);
    end
    model.host_write(TIMING_WORD, 32'h00000A00, 4'b1111);
    model.host_write(FACTOR_WORD, {4'b0, 12'd1024, 4'b0, 12'd512}, 4'b1111);
    model.host_write(FACTOR_WORD + 5, {4'b0, 12'd4095, 16'd0}, 4'b1111);  // K_32, never used here
    model.configure(1, 4032, 16'h1022);
    expect_value("enable t1", model.timing(1), 10);
    expect_value("enable ws 0", model.weight_shift(0), 2);
    expect_value("enable ws 3", model.weight_shift(3), 1);
    expect_value("enable peak 0", model.peaks[0], 252);
    expect_value("enable peak 3", model.peaks[3], 126);
    expect_value("enable K_02", model.factors[0][2], 1024);
    expect_value("enable K_32", model.factors[3][2], 4095);
    expect_value("enable K_31", model.factors[3][1], 0);

    // Lost partial symbol (sets 0 to 4 of noise, then a new smp_sym).
    stimulus.noise = 40;
    stimulus.set_seed(3);
    model.symbol_start();
    for (int n = 0; n < 5; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    stimulus.noise = 0;

    stimulus.true_timing = '{0, 10, 0, 0};
    stimulus.symbol = '{1, 2, 0, 0};
    for (int e = 0; e < 4; e++) begin
      stimulus.amplitude[0][e] = 3;
      stimulus.amplitude[1][e + 2] = 2;
    end
    stimulus.amplitude[1][50] = 2;
    stimulus.amplitude[1][53] = 1;

    model.symbol_start();
    expect_value("lost count", model.symbols_lost, 1);
    for (int n = 0; n < 126; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    expect_value("decided count", model.symbols_decided, 1);

    // Correlation = sum of A R(pos - pos_true). Pen 0 at h2 (pos 94):
    // 126 A0 - 2 A1, so E0 378, E2 374, E4 -4. Pen 1 at h4 (pos 72): -2 A0 + 126 A1.
    expect_value("C pen 0 E0", model.correlations[0][2], 378);
    expect_value("C pen 0 E2", model.correlations[2][2], 374);
    expect_value("C pen 0 E4", model.correlations[4][2], -4);
    expect_value("C pen 1 E2", model.correlations[2][8 + 4], 246);
    expect_value("C pen 1 E53", model.correlations[53][8 + 4], 126);

    // Metrics: pen 0 h2 4 x (378 or 374) = 1504, h3 (pos 95, R 62) 736, others -32;
    // pen 1 h4 996, h5 484, others -28; pens 2 and 3 have no weight.
    expect_value("M pen 0 h2", model.metrics[0][2], 1504);
    expect_value("M pen 0 h3", model.metrics[0][3], 736);
    expect_value("M pen 0 h0", model.metrics[0][0], -32);
    expect_value("M pen 1 h4", model.metrics[1][4], 996);
    expect_value("M pen 1 h5", model.metrics[1][5], 484);
    expect_value("M pen 1 h7", model.metrics[1][7], -28);

    // Decisions: pen 0 (1504 x 4 = 6016), no slip as 4 x 736 >= 1504.
    // Pen 1 gets P = 752, r = -4 everywhere, so +12: h4 1008, 1008 x 4 = 4032 is present.
    // Pen 2 gets P = 1504 at t 0: h2 d = 0 -1504, h3 d = 1 -740, others +24, so h0 24,
    // absent. Pen 3 stays at 0, absent.
    expect_value("order 0", model.decided_order[0], 0);
    expect_value("order 1", model.decided_order[1], 1);
    expect_value("order 2", model.decided_order[2], 2);
    expect_value("pen 1 metric", model.decided_metric[1], 1008);
    expect_value("pen 1 present", model.decided_present[1], 1);
    expect_value("pen 2 h2 d=0", model.decision_metrics[2][2], -1504);
    expect_value("pen 2 h3 d=1", model.decision_metrics[2][3], -740);
    expect_value("pen 2 metric", model.decided_metric[2], 24);
    expect_value("timing word", model.sram9(TIMING_WORD), 32'h00000A00);
    expect_value("timing word known", model.sram9_known(TIMING_WORD), 1);
    expect_value("no reports yet", model.reports.size(), 0);

    // Next symbol, first set: the weight run on the decided words.
    // Shifts from peaks 63 << {2, 2, 0, 1}. Pen 0: 378 >> 2, 374 >> 2 clamp to 63,
    //   4 >> 2 = 1 at E4, E5, E50. Pen 1: 6 >> 2 = 1, 246 >> 2 = 61, 252 >> 2 = 63,
    //   E50 63, E53 126 >> 2 = 31. Pens 2 and 3 at h0, C = -2 A0 - 2 A1:
    //   pen 2 {6, 6, 10, 10, 4, 4}, E50 4, E53 2; pen 3 half of that, rounded down.
    model.symbol_start();
    stimulus.make_set(0, samples);
    model.kept_set(0, samples);
    expect_value("reports", model.reports.size(), 4);
    expect_value("weight word 0", model.sram9(0), 32'h3F);
    expect_value("weight word 8", model.sram9(8), 32'h01);
    expect_value("weight word 5 (E50)", model.sram9(5), 32'h01);
    expect_value("weight word 28", model.sram9(28), 32'h3D);
    expect_value("weight word 29 (E50)", model.sram9(29), 32'h3F);
    expect_value("weight word 35 (E53)", model.sram9(35), 32'h1F);
    expect_value("weight word 59 (E53)", model.sram9(59), 32'h02);
    expect_value("weight word 83 (E53)", model.sram9(83), 32'h01);
    expect_value("weight word 1", model.sram9(1), 0);

    // X_00 = 4 x 3969 + 3 = 15879, X_11 = 2 + 2 x 3721 + 3 x 3969 + 961 = 20312,
    // X_22 = 2 x (36 + 100 + 16) + 16 + 4 = 324, X_33 = 2 x (9 + 25 + 4) + 4 + 1 = 81,
    // X_01 = 126 + 7686 + 126 + 63 = 8001, X_02 = 756 + 1260 + 8 + 4 = 2028,
    // X_03 = 1014, X_12 = 12 + 1220 + 504 + 252 + 62 = 2050, X_13 = 1025, X_23 = 162.
    expect_value("X_00", model.sram9(TIMING_WORD + 4), 15879);
    expect_value("X_11", model.sram9(TIMING_WORD + 5), 20312);
    expect_value("X_22", model.sram9(TIMING_WORD + 6), 324);
    expect_value("X_33", model.sram9(TIMING_WORD + 7), 81);
    expect_value("X_01", model.sram9(TIMING_WORD + 8), 8001);
    expect_value("X_02", model.sram9(TIMING_WORD + 9), 2028);
    expect_value("X_03", model.sram9(TIMING_WORD + 10), 1014);
    expect_value("X_12", model.sram9(TIMING_WORD + 11), 2050);
    expect_value("X_13", model.sram9(TIMING_WORD + 12), 1025);
    expect_value("X_23", model.sram9(TIMING_WORD + 13), 162);

    // K_01 = floor(8193024 / 15879) = 515, K_02 = 130, K_03 = 65,
    // K_10 = floor(8193024 / 20312) = 403, K_12 = 103, K_13 = 51,
    // K_20 = K_21 = K_30 = K_31 = 4095 (clamped), K_23 = 512, K_32 = 2048.
    expect_value("K word 0", model.sram9(FACTOR_WORD), {16'd130, 16'd515});
    expect_value("K word 1", model.sram9(FACTOR_WORD + 1), {16'd403, 16'd65});
    expect_value("K word 2", model.sram9(FACTOR_WORD + 2), {16'd51, 16'd103});
    expect_value("K word 3", model.sram9(FACTOR_WORD + 3), {16'd4095, 16'd4095});
    expect_value("K word 4", model.sram9(FACTOR_WORD + 4), {16'd4095, 16'd512});
    expect_value("K word 5", model.sram9(FACTOR_WORD + 5), {16'd2048, 16'd4095});
    expect_value("K_10 loaded", model.factors[1][0], 403);

    // Centroids. Rows: pen 0 16 x 387 / 254 = 24.4, pen 1 16 x 873 / 250 = 55.9,
    // pens 2 and 3 16 x 92 / 40 = 16 x 46 / 20 = 36.8. Columns: pen 0 only E' 2 -> 32,
    // pen 1 16 x 281 / 94 = 47.8, pen 2 16 x 18 / 6 = 48, pen 3 16 x 9 / 3 = 48.
    // Reports: sequence 1 (the lost symbol was 0), ws used in the decision.
    report = model.reports[0];
    expect_value("report 0", report,
                 {2'd0, 1'b1, 2'd1, 1'b0, 2'd0, 4'd1, 4'd2, 10'd24, 10'd32, 28'd1504});
    report = model.reports[1];
    expect_value("report 1", report,
                 {2'd1, 1'b1, 2'd2, 1'b0, 2'd0, 4'd1, 4'd2, 10'd55, 10'd47, 28'd1008});
    report = model.reports[2];
    expect_value("report 2", report,
                 {2'd2, 1'b0, 2'd0, 1'b0, 2'd0, 4'd1, 4'd0, 10'd36, 10'd48, 28'd24});
    report = model.reports[3];
    expect_value("report 3", report,
                 {2'd3, 1'b0, 2'd0, 1'b0, 2'd0, 4'd1, 4'd1, 10'd36, 10'd48, 28'd0});

    // Peaks recorded: 378, 252, 10, 10. The next run shifts by 3, 2, 0, 0.
    expect_value("peak 0", model.peaks[0], 378);
    expect_value("peak 1", model.peaks[1], 252);
    expect_value("ws 0 after run", model.weight_shift(0), 2);
    expect_value("ws 3 after run", model.weight_shift(3), 1);
    for (int n = 1; n < 126; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    expect_value("decided count 2", model.symbols_decided, 2);
    model.symbol_start();
    stimulus.make_set(0, samples);
    model.kept_set(0, samples);
    expect_value("ws 0 third run", model.weight_shift(0), 3);
    expect_value("ws 1 third run", model.weight_shift(1), 2);
    expect_value("ws 2 third run", model.weight_shift(2), 0);
    expect_value("ws 3 third run", model.weight_shift(3), 0);
    expect_value("reports 2", model.reports.size(), 8);
    report = model.reports[4];
    expect_value("second sequence", report.sequence_number, 2);

    // Set 125 dropped: the symbol ends lost and the next one runs no weights.
    model.dropped_set(125);
    expect_value("lost count 2", model.symbols_lost, 2);
    model.symbol_start();
    model.kept_set(0, samples);
    expect_value("no run after loss", model.reports.size(), 8);

    // Disable and enable: the first symbol after enable runs no weights.
    for (int n = 1; n < 126; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    expect_value("decided count 3", model.symbols_decided, 3);
    model.configure(0, 4032, 16'h1022);
    model.configure(1, 4032, 16'h1022);
    model.symbol_start();
    model.kept_set(0, samples);
    expect_value("no run after enable", model.reports.size(), 8);

    // Set 125 as the first kept set: the weight run takes place, the symbol is lost.
    for (int n = 1; n < 126; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    model.symbol_start();
    model.kept_set(125, samples);
    expect_value("single set 125 run", model.reports.size(), 12);
    expect_value("single set 125 lost", model.symbols_lost, 3);
    expect_value("single set 125 decided", model.symbols_decided, 4);

    // Metrics wrap modulo 2^28: 96 x 63 x 30000 = 181440000 - 2^28 = -86995456.
    for (int word = 0; word < WEIGHT_WORDS; word++) model.host_write(word, 32'h3F3F3F3F, 4'b1111);
    for (int e = 0; e < 96; e++) model.correlations[e][0] = 30000;
    model.combine();
    expect_value("metric wrap", model.metrics[0][0], -86995456);
  endtask

  // EDGE ELECTRODES
  // Pen 0: T 0, K 1 (pos 94), amplitude 100 at E46, 50 at E47 and E95. Timings all 0,
  // host weights 1 for pen 0 at E46, E47 and E95 only, K = 0, WSHIFT 0, threshold 1.
  // Pen 0 h2 (pos 94): C = 126 A = 12600, 6300, 6300, M = 25200; h3 (R 62) M = 12400,
  // 4 x 12400 >= 25200, no slip. Pens 1 to 3 have no weight, M = 0, order 1, 2, 3, all
  // at h0 (pos 0), where C = -2 A = -200, -100, -100.
  // Run with s = 0: every pen gets 63 at E46, E47, E95, so X_aa = X_ab = 3 x 3969 and
  // every factor is 1024. Row centroid 16 x 63 x 93 / 126 = 744, column (E' 47) 752.
  // E46 is lane 3 electrode 10 (word 20 + 24a, byte 3), E47 lane 3 electrode 11
  // (word 22 + 24a), E95 lane 7 electrode 11 (word 23 + 24a).
  task automatic check_edges();
    sdd_model model = new();
    sdd_stimulus stimulus = new();
    logic signed [7:0] samples[96];
    report_t report;

    for (int word = 0; word < 256; word++) model.host_write(word, 0, 4'b1111);
    model.host_write(weight_word(0, 46), 32'h01000000, 4'b1000);
    model.host_write(weight_word(0, 47), 32'h01000000, 4'b1000);
    model.host_write(weight_word(0, 95), 32'h01000000, 4'b1000);
    model.configure(1, 1, 16'h0000);
    stimulus.symbol = '{1, 0, 0, 0};
    stimulus.amplitude[0][46] = 100;
    stimulus.amplitude[0][47] = 50;
    stimulus.amplitude[0][95] = 50;
    model.symbol_start();
    for (int n = 0; n < 126; n++) begin
      stimulus.make_set(n, samples);
      model.kept_set(n, samples);
    end
    expect_value("edge metric", model.decided_metric[0], 25200);
    expect_value("edge late metric", model.decision_metrics[0][3], 12400);
    expect_value("edge slip", model.decided_slip[0], 0);

    model.symbol_start();
    stimulus.make_set(0, samples);
    model.kept_set(0, samples);
    expect_value("edge word 20", model.sram9(20), 32'h3F000000);
    expect_value("edge word 22", model.sram9(22), 32'h3F000000);
    expect_value("edge word 23", model.sram9(23), 32'h3F000000);
    expect_value("edge word 47", model.sram9(47), 32'h3F000000);
    expect_value("edge word 21", model.sram9(21), 0);
    expect_value("edge X_00", model.sram9(TIMING_WORD + 4), 11907);
    expect_value("edge X_23", model.sram9(TIMING_WORD + 13), 11907);
    expect_value("edge K word", model.sram9(FACTOR_WORD + 3), 32'h04000400);
    expect_value("edge peak 0", model.peaks[0], 12600);
    expect_value("edge peak 1", model.peaks[1], 200);
    expect_value("edge next shift 0", weight_shift_for(model.peaks[0]), 8);
    report = model.reports[0];
    expect_value("edge report 0", report,
                 {2'd0, 1'b1, 2'd1, 1'b0, 2'd0, 4'd0, 4'd0, 10'd744, 10'd752, 28'd25200});
    report = model.reports[1];
    expect_value("edge report 1", report,
                 {2'd1, 1'b0, 2'd0, 1'b0, 2'd0, 4'd0, 4'd0, 10'd744, 10'd752, 28'd0});
  endtask

  // SRAM 9 AFTER A CORE RESET
  // A word cut by the reset is old or new whole; the timing word may mix the pens' bytes.
  task automatic check_reset_words();
    sdd_model model = new();
    model.host_write(3, 32'h1111_2222, 4'b1111);
    model.host_write(TIMING_WORD, 32'h0A0B_0C0D, 4'b1111);
    expect_value("word new", model.reset_word_ok(3, 32'h1111_2222, 32'h3333_4444), 1);
    expect_value("word old", model.reset_word_ok(3, 32'h3333_4444, 32'h3333_4444), 1);
    expect_value("word mixed", model.reset_word_ok(3, 32'h1111_4444, 32'h3333_4444), 0);
    expect_value("word other", model.reset_word_ok(3, 32'h0000_0000, 32'h3333_4444), 0);
    expect_value("timing mixed", model.reset_word_ok(TIMING_WORD, 32'h0A0B_7C7D, 32'h7A7B_7C7D), 1);
    expect_value("timing byte other", model.reset_word_ok(TIMING_WORD, 32'h0A0B_7C00, 32'h7A7B_7C7D), 0);
  endtask

  initial begin
    check_code();
    check_chips();
    check_rules();
    check_decisions();
    check_stimulus();
    check_symbols();
    check_edges();
    check_reset_words();
    $display("model check: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model check failed");
    $finish;
  end

endmodule
