package sdd_model_pkg;

  // SIZES
`ifdef SDD_LANES
  localparam int LANES = `SDD_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int EPL = (96 + LANES - 1) / LANES;
  localparam int ELECTRODES = 96;
  localparam int PENS = 4;
  localparam int HYPOTHESES = 8;
  localparam int SYMBOL_SETS = 126;

  // SRAM 9 MAP
  localparam int WEIGHT_WORDS = 8 * EPL;
  localparam int TIMING_WORD = WEIGHT_WORDS;
  localparam int SELF_SUM_WORD = WEIGHT_WORDS + 4;
  localparam int CROSS_SUM_WORD = WEIGHT_WORDS + 8;
  localparam int FACTOR_WORD = WEIGHT_WORDS + 14;

  localparam logic [63:0] CODE_BITS = 64'h7D59BB49C5E51841;
  localparam longint METRIC_MAX = 134217727;
  localparam longint METRIC_MIN = -134217728;

  // Stepping of the design under test; the bench's +stepping=A or +stepping=B overrides it.
  localparam string STEPPING = "A";

  typedef struct packed {
    logic [1:0]  pen;
    logic        present;
    logic [1:0]  shift;
    logic        late;
    logic [1:0]  slip;
    logic [3:0]  sequence_number;
    logic [3:0]  weight_shift;
    logic [9:0]  row;
    logic [9:0]  col;
    logic [27:0] metric;
  } report_t;

  // The derivative's build names stepping B with a define, and a +stepping plusarg still wins.
`ifdef SDD_STEPPING_B
  localparam string DEFAULT_STEPPING = "B";
`else
  localparam string DEFAULT_STEPPING = STEPPING;
`endif

  // CODE
  function automatic int modulo126(int value);
    int result = value % 126;
    return (result < 0) ? result + 126 : result;
  endfunction

  function automatic int code_chip(int index);
    return CODE_BITS[index] ? -1 : 1;
  endfunction

  function automatic int sample_chip(int q);
    return code_chip(modulo126(q) >> 1);
  endfunction

  function automatic int chip(int timing, int shift, int late, int n);
    return sample_chip(modulo126(n - timing - late + 32 * shift));
  endfunction

  function automatic int position(int timing, int shift, int late);
    return modulo126(timing + late + 94 * shift);
  endfunction

  // ARITHMETIC
  function automatic int wrap16(int value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic longint wrap28(longint value);
    return (value <<< 36) >>> 36;
  endfunction

  function automatic longint sat28(longint value);
    if (value > METRIC_MAX) return METRIC_MAX;
    if (value < METRIC_MIN) return METRIC_MIN;
    return value;
  endfunction

  function automatic int cancel_ratio(int distance);
    if (distance == 0) return 256;
    if (distance == 1 || distance == 125) return 126;
    return -4;
  endfunction

  // Metric of pen b after pen a (metric m_a) is cancelled at distance d.
  function automatic longint cancel(longint metric, longint m_a, int factor, int distance);
    longint part = (m_a * factor) >>> 10;
    return sat28(metric - ((part * cancel_ratio(distance)) >>> 8));
  endfunction

  function automatic int weight_shift_for(int peak);
    for (int s = 0; s < 16; s++)
      if ((peak >> s) <= 63) return s;
    return 15;
  endfunction

  function automatic int new_weight(int correlation, int shift);
    int magnitude = (correlation < 0) ? -correlation : correlation;
    magnitude = magnitude >> shift;
    return (magnitude > 63) ? 63 : magnitude;
  endfunction

  function automatic int factor(longint cross_sum, longint self_sum);
    longint quotient;
    if (self_sum == 0) return 0;
    quotient = (1024 * cross_sum) / self_sum;
    return (quotient > 4095) ? 4095 : int'(quotient);
  endfunction

  function automatic int centroid(longint moment, longint total);
    if (total == 0) return 0;
    return int'((16 * moment) / total);
  endfunction

  // Weight byte of pen a at global electrode E: word and byte lane.
  function automatic int weight_word(int pen, int electrode);
    int lane = electrode / EPL;
    return 2 * (pen * EPL + electrode % EPL) + lane / 4;
  endfunction

  function automatic int weight_byte(int electrode);
    return (electrode / EPL) % 4;
  endfunction

  // Factor word order: K_01, K_02, K_03, K_10, K_12, ... K_32.
  function automatic int factor_target(int index);
    int source = index / 3;
    int slot = index % 3;
    return (slot < source) ? slot : slot + 1;
  endfunction

  // REFERENCE MODEL
  class sdd_model;

    // SRAM 9 image
    logic [31:0] memory[256];
    bit   [3:0]  memory_known[256];  // bytes written since the model was built

    // Stepping B: a pen that is not present cancels nothing, and SLIP_SEEN records the
    // slips of present pens.
    bit          stepping_b;
    bit          slip_seen;

    // configuration taken by the core
    bit          enabled;
    logic [31:0] threshold;
    logic [15:0] wshift;

    // tracking state
    int timings[PENS];
    int weight_shifts[PENS];
    int peaks[PENS];
    int factors[PENS][PENS];
    int correlations[ELECTRODES][PENS * HYPOTHESES];
    int metrics[PENS][HYPOTHESES];

    // symbol framing
    bit in_symbol;
    bit kept_in_symbol;
    bit run_pending;
    int last_index;
    int sequence_count;

    // last weight run
    int weights[PENS][ELECTRODES];
    int cross_sums[PENS][PENS];
    int row_centroids[PENS];
    int column_centroids[PENS];

    // decisions of the last decided symbol
    int decided_order[PENS];
    int decided_shift[PENS];
    int decided_late[PENS];
    bit decided_present[PENS];
    int decided_slip[PENS];
    int decided_metric[PENS];
    int decided_weight_shift[PENS];
    int decided_sequence;
    longint decision_metrics[PENS][HYPOTHESES];  // each pen's metrics when it was decided

    report_t reports[$];
    int symbols_decided;
    int symbols_lost;
    int weight_runs;

    function new();
      for (int word = 0; word < 256; word++) begin
        memory[word] = 'x;
        memory_known[word] = 0;
      end
      foreach (correlations[e, i]) correlations[e][i] = 0;
      foreach (factors[a, b]) factors[a][b] = 0;
      stepping_b = (DEFAULT_STEPPING == "B");
      weight_runs = 0;
      for (int a = 0; a < PENS; a++) begin
        timings[a] = 0;
        weight_shifts[a] = 0;
        peaks[a] = 0;
      end
      core_reset();
    endfunction

    // Core reset: SRAM contents stay, everything else restarts disabled.
    function void core_reset();
      enabled = 0;
      threshold = 0;
      wshift = 0;
      in_symbol = 0;
      kept_in_symbol = 0;
      run_pending = 0;
      last_index = -1;
      sequence_count = 0;
      symbols_decided = 0;
      symbols_lost = 0;
      slip_seen = 0;
    endfunction

    // SRAM 9
    function void write_memory(int word, logic [31:0] data, logic [3:0] mask);
      for (int j = 0; j < 4; j++)
        if (mask[j]) memory[word][8*j +: 8] = data[8*j +: 8];
      memory_known[word] |= mask;
    endfunction

    function void host_write(int word, logic [31:0] data, logic [3:0] mask);
      if (word < 0 || word > 255) begin
        $error("sdd_model: host write to SRAM 9 word %0d", word);
        return;
      end
      write_memory(word, data, mask);
    endfunction

    function logic [31:0] sram9(int word);
      return memory[word];
    endfunction

    // A core reset may cut a write of port 0: the word then holds its earlier value or the
    // model's, and the timing word, written a pen's byte at a time, any mix of their bytes.
    function bit reset_word_ok(int word, logic [31:0] got, logic [31:0] earlier);
      if (got === memory[word] || got === earlier) return 1;
      if (word != TIMING_WORD) return 0;
      for (int j = 0; j < 4; j++)
        if (got[8*j +: 8] !== memory[word][8*j +: 8] && got[8*j +: 8] !== earlier[8*j +: 8]) return 0;
      return 1;
    endfunction

    function bit sram9_known(int word);
      return &memory_known[word];
    endfunction

    function int stored_weight(int pen, int electrode);
      return int'(memory[weight_word(pen, electrode)][8 * weight_byte(electrode) +: 6]);
    endfunction

    // CONFIGURATION
    // A disable is taken between passes, so the symbol in progress is abandoned: it is
    // neither decided nor lost, and reports that wait for their weight run are discarded.
    function void configure(bit enable, logic [31:0] threshold, logic [15:0] wshift);
      this.threshold = threshold;
      this.wshift = wshift;
      if (enable && !enabled) enable_load();
      if (!enable) begin
        in_symbol = 0;
        run_pending = 0;
      end
      enabled = enable;
    endfunction

    function void enable_load();
      for (int a = 0; a < PENS; a++) begin
        timings[a] = int'(memory[TIMING_WORD][8*a +: 7]);
        weight_shifts[a] = int'(wshift[4*a +: 4]);
        peaks[a] = 63 << weight_shifts[a];
      end
      for (int i = 0; i < 12; i++)
        factors[i / 3][factor_target(i)] = int'(memory[FACTOR_WORD + i / 2][16 * (i % 2) +: 12]);
      in_symbol = 0;
      kept_in_symbol = 0;
      run_pending = 0;
      sequence_count = 0;
    endfunction

    // FRAMING
    function void symbol_start();
      if (!enabled) return;
      if (in_symbol) end_lost();
      in_symbol = 1;
      kept_in_symbol = 0;
      last_index = -1;
    endfunction

    function void dropped_set(int n);
      if (enabled && in_symbol && n == SYMBOL_SETS - 1) end_lost();
    endfunction

    function void kept_set(int n, logic signed [7:0] samples[96]);
      int chips[PENS * HYPOTHESES];
      bit overwrite;
      if (!enabled || !in_symbol || n <= last_index || n >= SYMBOL_SETS) begin
        $error("sdd_model: set %0d kept outside a symbol or out of order", n);
        return;
      end
      last_index = n;

      overwrite = !kept_in_symbol;
      if (overwrite) begin
        if (run_pending) weight_run();
        run_pending = 0;
        kept_in_symbol = 1;
      end

      for (int a = 0; a < PENS; a++)
        for (int h = 0; h < HYPOTHESES; h++)
          chips[a * HYPOTHESES + h] = chip(timings[a], h >> 1, h & 1, n);

      for (int e = 0; e < ELECTRODES; e++) begin
        int x = int'(samples[e]);
        for (int i = 0; i < PENS * HYPOTHESES; i++)
          correlations[e][i] = wrap16((overwrite ? 0 : correlations[e][i]) + chips[i] * x);
      end

      if (n == SYMBOL_SETS - 1) begin
        if (overwrite) end_lost();
        else end_decided();
      end
    endfunction

    function void end_lost();
      symbols_lost++;
      sequence_count++;
      run_pending = 0;
      in_symbol = 0;
    endfunction

    function void end_decided();
      combine();
      decide();
      decided_sequence = sequence_count % 16;
      sequence_count++;
      symbols_decided++;
      run_pending = 1;
      in_symbol = 0;
    endfunction

    // COMBINING
    function void combine();
      int pen_weights[ELECTRODES];
      for (int a = 0; a < PENS; a++) begin
        for (int e = 0; e < ELECTRODES; e++) pen_weights[e] = stored_weight(a, e);
        for (int h = 0; h < HYPOTHESES; h++) begin
          longint sum = 0;
          for (int e = 0; e < ELECTRODES; e++)
            sum += longint'(pen_weights[e]) * correlations[e][a * HYPOTHESES + h];
          metrics[a][h] = int'(wrap28(sum));
        end
      end
    endfunction

    // DECISION
    function void decide();
      longint m[PENS][HYPOTHESES];
      int earlier[PENS];
      bit done[PENS];

      for (int a = 0; a < PENS; a++) begin
        earlier[a] = timings[a];
        done[a] = 0;
        for (int h = 0; h < HYPOTHESES; h++) m[a][h] = longint'(metrics[a][h]);
      end

      for (int step = 0; step < PENS; step++) begin
        int pen = -1;
        int best = 0;
        int shift, late, slip;
        longint best_scaled = 0;
        longint m_a;
        bit present;

        // strongest pen
        for (int b = 0; b < PENS; b++) begin
          int h_b = 0;
          longint scaled;
          if (done[b]) continue;
          for (int h = 1; h < HYPOTHESES; h++)
            if (m[b][h] > m[b][h_b]) h_b = h;
          scaled = m[b][h_b] <<< weight_shifts[b];
          if (pen < 0 || scaled > best_scaled) begin
            pen = b;
            best = h_b;
            best_scaled = scaled;
          end
        end

        // presence and slip
        shift = best >> 1;
        late = best & 1;
        m_a = m[pen][best];
        present = (m_a > 0) && (best_scaled >= longint'({32'b0, threshold}));
        slip = 0;
        if (present) begin
          if (late == 1) slip = 1;
          else if (4 * m[pen][2 * shift + 1] < m_a) slip = 2;
        end
        if (stepping_b && slip != 0) slip_seen = 1;
        if (slip == 1) timings[pen] = modulo126(timings[pen] + 1);
        if (slip == 2) timings[pen] = modulo126(timings[pen] + 125);
        write_memory(TIMING_WORD, 32'(timings[pen]) << (8 * pen), 4'b0001 << pen);

        decided_order[step] = pen;
        decided_shift[pen] = shift;
        decided_late[pen] = late;
        decided_present[pen] = present;
        decided_slip[pen] = slip;
        decided_metric[pen] = int'(m_a);
        decided_weight_shift[pen] = weight_shifts[pen];
        for (int h = 0; h < HYPOTHESES; h++) decision_metrics[pen][h] = m[pen][h];
        done[pen] = 1;

        // cancellation from the weaker pens
        for (int b = 0; b < PENS; b++) begin
          int origin;
          if (done[b] || (stepping_b && !present)) continue;
          origin = position(earlier[pen], shift, late);
          for (int h = 0; h < HYPOTHESES; h++)
            m[b][h] = cancel(m[b][h], m_a, factors[pen][b],
                             modulo126(position(earlier[b], h >> 1, h & 1) - origin));
        end
      end
    endfunction

    // WEIGHT AND POSITION RUN
    function void weight_run();
      int pair;
      weight_runs++;

      for (int a = 0; a < PENS; a++) begin
        int s = weight_shift_for(peaks[a]);
        int peak = 0;
        pair = a * HYPOTHESES + 2 * decided_shift[a] + decided_late[a];
        for (int e = 0; e < ELECTRODES; e++) begin
          int c = correlations[e][pair];
          int magnitude = (c < 0) ? -c : c;
          if (magnitude > peak) peak = magnitude;
          weights[a][e] = new_weight(c, s);
        end
        peaks[a] = peak;
        weight_shifts[a] = s;
      end

      for (int word = 0; word < WEIGHT_WORDS; word++) begin
        logic [31:0] data = 0;
        int pen = word / (2 * EPL);
        int index = (word / 2) % EPL;
        for (int j = 0; j < 4; j++) begin
          int electrode = (4 * (word % 2) + j) * EPL + index;
          if (electrode < ELECTRODES) data[8*j +: 8] = 8'(weights[pen][electrode]);
        end
        write_memory(word, data, 4'b1111);
      end

      // cross-weight sums and factors
      for (int a = 0; a < PENS; a++)
        for (int b = 0; b < PENS; b++) begin
          int sum = 0;
          for (int e = 0; e < ELECTRODES; e++) sum += weights[a][e] * weights[b][e];
          cross_sums[a][b] = sum;
        end
      for (int a = 0; a < PENS; a++)
        for (int b = 0; b < PENS; b++)
          factors[a][b] = (a == b) ? 0 : factor(longint'(cross_sums[a][b]), longint'(cross_sums[a][a]));

      for (int a = 0; a < PENS; a++)
        write_memory(SELF_SUM_WORD + a, 32'(cross_sums[a][a]), 4'b1111);
      begin
        int index = 0;
        for (int a = 0; a < PENS; a++)
          for (int b = a + 1; b < PENS; b++) begin
            write_memory(CROSS_SUM_WORD + index, 32'(cross_sums[a][b]), 4'b1111);
            index++;
          end
      end
      for (int word = 0; word < 6; word++) begin
        int first = 2 * word;
        int second = 2 * word + 1;
        logic [31:0] data = 0;
        data[11:0] = 12'(factors[first / 3][factor_target(first)]);
        data[27:16] = 12'(factors[second / 3][factor_target(second)]);
        write_memory(FACTOR_WORD + word, data, 4'b1111);
      end

      // centroids
      for (int a = 0; a < PENS; a++) begin
        longint row_moment = 0, row_total = 0, column_moment = 0, column_total = 0;
        for (int e = 0; e < 48; e++) begin
          row_moment += e * weights[a][e];
          row_total += longint'(weights[a][e]);
          column_moment += e * weights[a][e + 48];
          column_total += longint'(weights[a][e + 48]);
        end
        row_centroids[a] = centroid(row_moment, row_total);
        column_centroids[a] = centroid(column_moment, column_total);
      end

      // reports of the decided symbol
      for (int a = 0; a < PENS; a++) reports.push_back(make_report(a));
    endfunction

    function report_t make_report(int pen);
      report_t report;
      report.pen = 2'(pen);
      report.present = decided_present[pen];
      report.shift = 2'(decided_shift[pen]);
      report.late = decided_late[pen][0];
      report.slip = 2'(decided_slip[pen]);
      report.sequence_number = 4'(decided_sequence);
      report.weight_shift = 4'(decided_weight_shift[pen]);
      report.row = 10'(row_centroids[pen]);
      report.col = 10'(column_centroids[pen]);
      report.metric = 28'(decided_metric[pen]);
      return report;
    endfunction

    // PERFORMANCE REGISTERS
    // A write to PERF_DECISION clears SLIP_SEEN with the figure, and so does a core reset.
    function void clear_slip_seen();
      slip_seen = 0;
    endfunction

    // STATE FOR THE BENCH
    function int timing(int pen);
      return timings[pen];
    endfunction

    function int weight_shift(int pen);
      return weight_shifts[pen];
    endfunction

    function int sequence_number();
      return sequence_count % 16;
    endfunction

  endclass

  // STIMULUS
  class sdd_stimulus;
    int amplitude[PENS][ELECTRODES];
    int true_timing[PENS];
    int symbol[PENS];
    int noise;
    int unsigned random_state;

    function new();
      foreach (amplitude[a, e]) amplitude[a][e] = 0;
      for (int a = 0; a < PENS; a++) begin
        true_timing[a] = 0;
        symbol[a] = 0;
      end
      noise = 0;
      random_state = 32'h0000_0001;
    endfunction

    function void set_seed(int seed);
      random_state = seed ^ 32'h2545_F491;
      if (random_state == 0) random_state = 32'h0000_0001;
    endfunction

    // xorshift32, so that every simulator draws the same noise
    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function void make_set(int n, output logic signed [7:0] samples[96]);
      for (int e = 0; e < ELECTRODES; e++) begin
        int value = 0;
        for (int a = 0; a < PENS; a++)
          if (amplitude[a][e] != 0)
            value += amplitude[a][e] * chip(true_timing[a], symbol[a], 0, n);
        if (noise > 0) value += int'(next_random() % (2 * noise + 1)) - noise;
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        samples[e] = 8'(value);
      end
    endfunction

  endclass

endpackage
