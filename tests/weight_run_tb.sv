`timescale 1ns / 1ps

module weight_run_tb;
  import sdd_model_pkg::*;

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_WSHIFT    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_SYMBOLS   = 12'h028;
  localparam logic [11:0] ADDR_DROPS     = 12'h02C;
  localparam logic [11:0] ADDR_SRAM      = 12'h400;

  localparam int SYMBOL_DONE    = 3;
  localparam int CORE_READY     = 8;
  localparam int CONFIG_PENDING = 9;

  localparam int AHB_WAIT_LIMIT = 4000;   // hclk cycles
  localparam int SYMBOL_GAP     = 300;    // set 125 to the next symbol's set 0
  localparam int RUN_SETTLED    = 2000;   // C's set 0 to the first SRAM 9 read
  localparam int REPORT_WAIT    = 4000;   // E's set 0 to the last report
  // A decision follows its set 125's own pass, which alone ends 13 + 16 x EPL cycles (205 or more)
  // after that set's first beat, so the bench takes no decision as ending within 200 cycles of it
  // (Eirene-SDD specification, section Sets, symbols and framing).
  localparam int DECISION_FLOOR = 200;

  // CLOCKS
  real    clk_period  = 12.82;
  real    hclk_period = 20.833;
  logic   clk  = 1'b0;
  logic   hclk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // DESIGN PORTS
  logic         rst_n     = 1'b1;
  logic         hresetn   = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic         smp_sym   = 1'b0;
  logic [127:0] smp_data  = '0;
  logic         hsel      = 1'b0;
  logic [11:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic         hready;
  logic [31:0]  hwdata    = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  sdd dut (.*);

  // RESULTS
  int    case_number = 0;
  int    cases_run = 0;
  int    misses = 0;
  int    case_misses = 0;
  string first_miss = "";
  bit    finished = 1'b0;

  function automatic void miss(string text);
    misses++;
    case_misses++;
    if (first_miss == "") first_miss = $sformatf("weight-run case %0d: %s", case_number, text);
    $display("weight-run case %0d: %s", case_number, text);
  endfunction

  // MODEL AND SCENE
  sdd_model    model;
  sdd_stimulus stimulus;
  bit          stepping_b;
  int          seed = 1;
  int          lanes = 8;
  int          epl = 12;
  int          weight_words = 96;
  int          spacing = 260;
  int          host_weight[4][96];
  logic [15:0] host_wshift;
  logic [31:0] threshold;
  logic [31:0] scene_state;

  // framing as sent
  string  open_symbol = "";
  string  decided_symbol = "";
  int     set_index = 0;
  int     set_drops = 0;
  longint last_first = 0;

  // reports owed by the model, with the symbol each belongs to
  string  report_symbol[$];
  int     reports_of[string];

  // symbol ends as the bench causes them
  longint last_set_first[string];
  longint decided_by[string];
  longint lost_at[$];
  string  lost_symbol[$];
  int     sequence_offset[string];

  // A pen couples to a few rows (electrodes 0 to 47) and a few columns (48 to 95).
  function automatic void place_pen(int pen, int row, int col, int peak);
    int profile[3] = '{100, 50, 20};
    for (int k = -2; k <= 2; k++) begin
      int value = peak * profile[k < 0 ? -k : k] / 100;
      if (row + k >= 0 && row + k < 48) stimulus.amplitude[pen][row + k] = value;
      if (col + k >= 0 && col + k < 48) stimulus.amplitude[pen][48 + col + k] = value;
    end
  endfunction

  // Host weights are the ideal on-time correlations, shifted so that the peak fits 6 bits.
  function automatic void derive_weights(int pen);
    int peak = 0;
    int shift = 0;
    for (int e = 0; e < 96; e++) begin
      int c = 126 * (stimulus.amplitude[pen][e] < 0 ? -stimulus.amplitude[pen][e] : stimulus.amplitude[pen][e]);
      if (c > peak) peak = c;
    end
    while ((peak >> shift) > 63) shift++;
    for (int e = 0; e < 96; e++) begin
      int c = 126 * (stimulus.amplitude[pen][e] < 0 ? -stimulus.amplitude[pen][e] : stimulus.amplitude[pen][e]);
      host_weight[pen][e] = (c >> shift) > 63 ? 63 : (c >> shift);
    end
    host_wshift[4*pen +: 4] = 4'(shift);
  endfunction

  function automatic longint expected_scaled(int pen);
    longint total = 0;
    for (int e = 0; e < 96; e++) total += longint'(126 * stimulus.amplitude[pen][e]) * (126 * stimulus.amplitude[pen][e]);
    return total;
  endfunction

  // Four pens, two of them overlapping, with noise, as in the project's workload.
  function automatic void make_scene();
    longint weakest;
    stimulus = new;
    stimulus.set_seed(seed);
    scene_state = 32'(seed) * 32'd2654435761;
    stimulus.noise = 3;
    place_pen(0, 8, 12, 60);
    place_pen(1, 20, 30, 45);
    place_pen(2, 33, 5, 30);
    place_pen(3, 36, 8, 22);
    stimulus.true_timing = '{17, 60, 95, 4};
    weakest = expected_scaled(0);
    for (int a = 0; a < 4; a++) begin
      derive_weights(a);
      if (expected_scaled(a) < weakest) weakest = expected_scaled(a);
    end
    threshold = 32'(weakest / 4);
  endfunction

  function automatic void new_symbols();
    for (int a = 0; a < 4; a++) begin
      scene_state = scene_state * 32'd1103515245 + 32'd12345;
      stimulus.symbol[a] = int'(scene_state[17:16]);
    end
  endfunction

  // REPORT MONITOR
  function automatic string report_text(report_t r);
    return $sformatf("pen %0d present %0d symbol %0d late %0d slip %0d sequence %0d weight shift %0d row %0d column %0d metric %0d",
                     r.pen, r.present, r.shift, r.late, r.slip, r.sequence_number, r.weight_shift,
                     r.row, r.col, $signed(r.metric));
  endfunction

  function automatic void compare_field(string symbol, int pen, string field, longint got, longint want);
    if (got != want) miss($sformatf("symbol %s pen %0d %s %0d, expected %0d", symbol, pen, field, got, want));
  endfunction

  // Lost ends inside a decided symbol's end
  // The model decides a symbol when its set 125 is handed over, so a lost end that the core
  // takes before the decision is one end more before this symbol's own.
  function automatic int ends_inside(string symbol);
    longint first;
    int count = 0;
    if (!last_set_first.exists(symbol)) begin
      miss($sformatf("bench: no set 125 recorded for symbol %s", symbol));
      return 0;
    end
    first = last_set_first[symbol];
    foreach (lost_at[i]) begin
      if (lost_at[i] <= first) continue;
      if (lost_at[i] < first + DECISION_FLOOR) count++;
      else if (!decided_by.exists(symbol) || lost_at[i] < decided_by[symbol])
        miss($sformatf("bench: cannot order symbol %s's lost end, %0d cycles after symbol %s's set 125, with %s's decision, taken from %0d to %s cycles after that set",
                       lost_symbol[i], lost_at[i] - first, symbol, symbol, DECISION_FLOOR,
                       decided_by.exists(symbol) ? $sformatf("%0d", decided_by[symbol] - first) : "an unknown number of"));
    end
    return count;
  endfunction

  function automatic void take_report(logic [63:0] data);
    report_t got = data;
    report_t want;
    string symbol;
    if ($isunknown(data)) begin
      miss($sformatf("report with unknown bits %h", data));
      return;
    end
    if (model == null || model.reports.size() == 0 || report_symbol.size() == 0) begin
      miss($sformatf("report where the model expects none: %s", report_text(got)));
      return;
    end
    want = model.reports.pop_front();
    symbol = report_symbol.pop_front();
    if (!reports_of.exists(symbol)) reports_of[symbol] = 0;
    reports_of[symbol]++;
    compare_field(symbol, want.pen, "pen", got.pen, want.pen);
    compare_field(symbol, want.pen, "present", got.present, want.present);
    compare_field(symbol, want.pen, "symbol", got.shift, want.shift);
    compare_field(symbol, want.pen, "late", got.late, want.late);
    compare_field(symbol, want.pen, "slip", got.slip, want.slip);
    if (!sequence_offset.exists(symbol)) sequence_offset[symbol] = ends_inside(symbol);
    compare_field(symbol, want.pen, "sequence number", got.sequence_number,
                  (int'(want.sequence_number) + sequence_offset[symbol]) % 16);
    compare_field(symbol, want.pen, "weight shift", got.weight_shift, want.weight_shift);
    compare_field(symbol, want.pen, "centroid row", got.row, want.row);
    compare_field(symbol, want.pen, "centroid column", got.col, want.col);
    compare_field(symbol, want.pen, "metric", longint'($signed(got.metric)), longint'($signed(want.metric)));
  endfunction

  always @(posedge clk) begin
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_report(rpt_data);
  end

  // DECISIONS SEEN
  // irq has only SYMBOL_DONE enabled, so its rise comes after the core took the latest decision.
  // The bench clears the bit at once so that the next decision raises irq again.
  initial forever begin
    @(posedge irq);
    if (decided_symbol != "") decided_by[decided_symbol] = clk_cycle;
    write_reg(ADDR_STATUS, 32'h1 << SYMBOL_DONE);
  end

  // SAMPLE BUS
  // Inputs change 1 ns after a rising edge of their clock. Cycle c is the clk edge that makes
  // clk_cycle c, so a beat driven in cycle c - 1 is sampled at cycle c.
  task automatic clk_step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycle(input longint cycle);
    while (clk_cycle < cycle) clk_step();
  endtask

  function automatic logic [127:0] beat_data(logic signed [7:0] samples[96], int beat);
    logic [127:0] data;
    for (int j = 0; j < 16; j++) data[8*j +: 8] = samples[16*beat + j];
    return data;
  endfunction

  task automatic drive_set(input longint first, input bit sym, input logic signed [7:0] samples[96]);
    clk_step();
    if (clk_cycle > first - 1) miss($sformatf("bench: a set wanted at cycle %0d is late (cycle %0d)", first, clk_cycle));
    while (clk_cycle < first - 1) clk_step();
    for (int beat = 0; beat < 6; beat++) begin
      if (beat > 0) clk_step();
      smp_valid = 1'b1;
      smp_first = (beat == 0);
      smp_sym = sym && (beat == 0);
      smp_data = beat_data(samples, beat);
    end
    clk_step();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_sym = 1'b0;
    smp_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // One set with its first beat at cycle first. The bench states whether the set is kept, and
  // the model follows that; the DROPS count at the end of a case holds the bench to it.
  task automatic send_set(input longint first, input bit sym, input string symbol = "", input bit kept = 1'b1);
    logic signed [7:0] samples[96];
    int runs = model.weight_runs;
    int decided = model.symbols_decided;
    int lost = model.symbols_lost;
    string was_open = open_symbol;
    if (sym) begin
      open_symbol = symbol;
      set_index = 0;
      new_symbols();
      model.symbol_start();
    end else begin
      set_index++;
    end
    stimulus.make_set(set_index, samples);
    drive_set(first, sym, samples);
    last_first = first;
    if (kept) begin
      model.kept_set(set_index, samples);
    end else begin
      model.dropped_set(set_index);
      set_drops++;
    end
    if (model.weight_runs != runs) repeat (4) report_symbol.push_back(decided_symbol);
    if (model.symbols_decided != decided) begin
      decided_symbol = open_symbol;
      last_set_first[open_symbol] = first;
    end
    // The bench sends whole sets, so each lost end it causes is taken three cycles after a first beat.
    if (model.symbols_lost != lost) begin
      lost_at.push_back(first + 3);
      lost_symbol.push_back(was_open);
    end
  endtask

  task automatic send_symbol(input string symbol, input longint first);
    send_set(first, 1'b1, symbol);
    for (int n = 1; n < 126; n++) send_set(first + n * spacing, 1'b0);
  endtask

  // AHB MASTER
  task automatic hclk_step();
    @(posedge hclk);
    #1;
  endtask

  semaphore bus = new(1);

  task automatic ahb(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waits = 0;
    bit done;
    rdata = '0;
    error = 1'b0;
    bus.get(1);
    hclk_step();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : $urandom;
    do begin
      @(negedge hclk);
      done = (hreadyout === 1'b1);
      rdata = hrdata;
      error = (hresp !== 1'b0);
      hclk_step();
      if (!done && ++waits > AHB_WAIT_LIMIT) begin
        miss($sformatf("timeout: the access at %h never completed", addr));
        error = 1'b1;
        bus.put(1);
        return;
      end
    end while (!done);
    bus.put(1);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb(addr, 1'b1, data, rdata, error);
    if (error) miss($sformatf("write of %h at %h got ERROR", data, addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb(addr, 1'b0, '0, data, error);
    if (error) miss($sformatf("read at %h got ERROR", addr));
  endtask

  task automatic sram_write(input int word, input logic [31:0] data);
    write_reg(ADDR_SRAM + 12'(4 * word), data);
    model.host_write(word, data, 4'b1111);
  endtask

  task automatic wait_config_taken();
    logic [31:0] status;
    for (int polls = 0; polls < 400; polls++) begin
      read_reg(ADDR_STATUS, status);
      if (status[CORE_READY] === 1'b1 && status[CONFIG_PENDING] === 1'b0) return;
    end
    miss($sformatf("timeout: STATUS reads %h, CORE_READY never high with CONFIG_PENDING clear", status));
  endtask

  // RESETS
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    hclk_step();
    hresetn = 1'b1;
    #5.3 rst_n = 1'b1;
  endtask

  // Both clocks see at least three edges of the reset.
  task automatic core_reset();
    @(posedge hclk);
    #1.3 rst_n = 1'b0;
    repeat (8) @(posedge hclk);
    @(posedge clk);
    #2.1 rst_n = 1'b1;
    wait_config_taken();
    write_reg(ADDR_STATUS, 32'h1F);
  endtask

  task automatic read_id();
    logic [31:0] id;
    logic [7:0] version = stepping_b ? 8'h02 : 8'h01;
    read_reg(ADDR_ID, id);
    if (id[31:16] !== 16'h5DD0 || id[15:8] !== version || id[7:0] !== 8'(LANES))
      miss($sformatf("ID reads %h, where stepping %s of the model wants 5dd0%h%h", id, stepping_b ? "B" : "A",
                     version, 8'(LANES)));
    lanes = LANES;
    epl = EPL;
    weight_words = WEIGHT_WORDS;
    spacing = 78_000_000 / (lanes == 6 ? 280_000 : lanes == 7 ? 310_000 : 300_000);
  endtask

  // HOST SETUP
  // Weights, timing word, sums and factors by the formulas, then the enable.
  task automatic host_setup();
    int pairs[12][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 0}, '{1, 2}, '{1, 3},
                         '{2, 0}, '{2, 1}, '{2, 3}, '{3, 0}, '{3, 1}, '{3, 2}};
    int cross_pair[6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    longint sums[4][4];
    int factors[12];

    for (int pen = 0; pen < 4; pen++)
      for (int e = 0; e < epl; e++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] data = '0;
          for (int j = 0; j < 4; j++) begin
            int lane = 4 * half + j;
            int electrode = lane * epl + e;
            if (lane < lanes && electrode < 96) data[8*j +: 6] = 6'(host_weight[pen][electrode]);
          end
          sram_write(2 * (pen * epl + e) + half, data);
        end
    sram_write(weight_words, {8'(stimulus.true_timing[3]), 8'(stimulus.true_timing[2]),
                              8'(stimulus.true_timing[1]), 8'(stimulus.true_timing[0])});

    foreach (sums[a, b]) begin
      sums[a][b] = 0;
      for (int e = 0; e < 96; e++) sums[a][b] += host_weight[a][e] * host_weight[b][e];
    end
    for (int i = 0; i < 12; i++) begin
      longint self_sum = sums[pairs[i][0]][pairs[i][0]];
      longint value = self_sum == 0 ? 0 : (1024 * sums[pairs[i][0]][pairs[i][1]]) / self_sum;
      factors[i] = value > 4095 ? 4095 : int'(value);
    end
    for (int a = 0; a < 4; a++) sram_write(weight_words + 4 + a, 32'(sums[a][a]));
    for (int i = 0; i < 6; i++) sram_write(weight_words + 8 + i, 32'(sums[cross_pair[i][0]][cross_pair[i][1]]));
    for (int i = 0; i < 6; i++)
      sram_write(weight_words + 14 + i, {4'h0, 12'(factors[2*i + 1]), 4'h0, 12'(factors[2*i])});

    write_reg(ADDR_THRESHOLD, threshold);
    wait_config_taken();
    write_reg(ADDR_WSHIFT, {16'h0, host_wshift});
    wait_config_taken();
    write_reg(ADDR_IRQ_ENABLE, 32'h1 << SYMBOL_DONE);
    write_reg(ADDR_CTRL, 32'h1);
    wait_config_taken();
    model.configure(1'b1, threshold, host_wshift);

    // An smp_sym during the enable load is not taken.
    repeat (100) clk_step();
  endtask

  // CHECKS
  function automatic string word_name(int word);
    if (word < weight_words) return "weights";
    if (word == weight_words) return "timing word";
    if (word < weight_words + 8) return "sum X_aa";
    if (word < weight_words + 14) return "sum X_ab";
    return "factors";
  endfunction

  // Every word of the SRAM 9 map but the free ones, read as a host would.
  task automatic check_sram9(input string after, input logic [31:0] image[256], inout int words);
    logic [31:0] data;
    for (int word = 0; word < weight_words + 20; word++) begin
      if (word > weight_words && word < weight_words + 4) continue;
      read_reg(ADDR_SRAM + 12'(4 * word), data);
      words++;
      if (data !== image[word])
        miss($sformatf("SRAM 9 word %0d (%s) after %s reads %h, expected %h", word, word_name(word), after,
                       data, image[word]));
    end
  endtask

  task automatic wait_reports(input longint deadline);
    while (model.reports.size() != 0 && clk_cycle < deadline) clk_step();
    repeat (100) clk_step();
    if (model.reports.size() != 0)
      miss($sformatf("timeout: %0d reports never came, the next of symbol %s: %s", model.reports.size(),
                     report_symbol.size() > 0 ? report_symbol[0] : "?", report_text(model.reports[0])));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_reg(ADDR_SYMBOLS, data);
    if (data !== {16'(model.symbols_lost), 16'(model.symbols_decided)})
      miss($sformatf("SYMBOLS reads %0d decided and %0d lost, expected %0d and %0d", data[15:0], data[31:16],
                     model.symbols_decided, model.symbols_lost));
    read_reg(ADDR_DROPS, data);
    if (data !== {16'h0, 16'(set_drops)})
      miss($sformatf("DROPS reads %0d sets and %0d reports dropped, expected %0d and 0", data[15:0], data[31:16],
                     set_drops));
  endtask

  // CASES
  // Symbols A and B are decided. C keeps its set 0 at c_gap cycles after B's set 125, and that
  // set's overwrite pass carries B's weight run. D's set 0, with smp_sym, comes d_offset cycles
  // after C's and ends C lost. D is sent to its set 125 and decided with the weights and factors
  // of B's run, and E's set 0 brings D's weight run and reports.
  task automatic run_case(input int number, input string what, input int c_gap, input int d_offset,
                          input bit d_first_kept = 1'b1);
    logic [31:0] image_b[256];
    logic [31:0] image_d[256];
    longint c_first;
    longint d_first;
    longint e_first;
    int words = 0;

    case_number = number;
    case_misses = 0;
    cases_run++;
    report_symbol.delete();
    reports_of.delete();
    last_set_first.delete();
    decided_by.delete();
    lost_at.delete();
    lost_symbol.delete();
    sequence_offset.delete();
    set_drops = 0;
    decided_symbol = "";
    core_reset();
    model = new;
    model.stepping_b = stepping_b;
    make_scene();
    host_setup();

    send_symbol("A", clk_cycle + 20);
    send_symbol("B", last_first + SYMBOL_GAP);
    c_first = last_first + c_gap;
    send_set(c_first, 1'b1, "C");
    image_b = model.memory;

    d_first = c_first + d_offset;
    fork
      begin
        send_set(d_first, 1'b1, "D", d_first_kept);
        for (int n = 1; n < 126; n++) send_set(d_first + n * spacing, 1'b0);
      end
      begin
        wait_cycle(c_first + RUN_SETTLED);
        check_sram9("symbol B's weight run", image_b, words);
      end
    join

    e_first = last_first + SYMBOL_GAP;
    send_set(e_first, 1'b1, "E");
    image_d = model.memory;
    wait_reports(e_first + REPORT_WAIT);
    check_sram9("symbol D's weight run", image_d, words);
    check_counters();

    for (int s = 0; s < 3; s++) begin
      string symbol = (s == 0) ? "A" : (s == 1) ? "B" : "D";
      int count = reports_of.exists(symbol) ? reports_of[symbol] : 0;
      if (count != 4) miss($sformatf("%0d of symbol %s's 4 reports compared", count, symbol));
    end
    if (words == 0) miss("no SRAM 9 word was compared");

    $display("weight-run case %0d: %s, %s; reports of A, B and D %0d, %0d and %0d; %0d SRAM 9 words; %0d decided, %0d lost, %0d sets dropped",
             number, case_misses == 0 ? "pass" : $sformatf("FAIL with %0d misses", case_misses), what,
             reports_of.exists("A") ? reports_of["A"] : 0, reports_of.exists("B") ? reports_of["B"] : 0,
             reports_of.exists("D") ? reports_of["D"] : 0, words, model.symbols_decided, model.symbols_lost,
             set_drops);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (cases_run == 0) miss("no case ran");
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("weight-run bench: %0d misses", misses);
      $display("BENCH FAIL %s", first_miss);
    end
    $finish;
  endtask

  // RUN
  initial begin
    longint limit = 1_000_000;
    void'($value$plusargs("limit_cycles=%d", limit));
    wait (clk_cycle >= limit);
    miss($sformatf("timeout: the run is still going after %0d clk cycles", limit));
    finish_run();
  end

  initial begin
    string stepping_name = DEFAULT_STEPPING;
    int only = 0;
    void'($value$plusargs("stepping=%s", stepping_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%d", only));
    stepping_b = (stepping_name == "B");
    power_on();
    read_id();
    $display("weight-run: stepping %s, %0d lanes, clk %0.2f ns, set spacing %0d cycles", stepping_b ? "B" : "A",
             lanes, clk_period, spacing);

    if (only == 0 || only == 1) run_case(1, "D's smp_sym 7 cycles after C's set 0", SYMBOL_GAP, 7);
    if (only == 0 || only == 2) run_case(2, "D's smp_sym 153 cycles after C's set 0, in C's pass", SYMBOL_GAP, 153);
    // D's set 0 finds both store halves taken, by B's set 125 and C's set 0, and is dropped,
    // so D's first kept set is its set 1.
    if (only == 0 || only == 3)
      run_case(3, "C's set 0 30 cycles after B's set 125, D's smp_sym 30 cycles after C's", 30, 30, 1'b0);
    if (only == 0 || only == 4)
      run_case(4, $sformatf("D's set 0 %0d cycles after C's set 0 (control)", spacing), SYMBOL_GAP, spacing);
    if (only == 0 || only == 5) run_case(5, "D's smp_sym 9 cycles after C's set 0", SYMBOL_GAP, 9);
    finish_run();
  end

endmodule
