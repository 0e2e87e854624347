`timescale 1ns / 1ps

module event_reset_race_tb;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam int          KINDS = 4;
  localparam int          REPORT_LIMIT = 20;     // failing cases printed in detail
  localparam int          TRAILER_HCLK = 24;
  localparam int          MIN_LATENCY_HCLK = 3;   // settled crossing, three to four hclk cycles
  localparam real         RELEASE_DELAY_NS = 0.01;
  localparam real         EDGE_MARGIN_NS = 0.005;

  function automatic string kind_name(input int kind);
    case (kind)
      0:       return "SET_DROPPED";
      1:       return "SYMBOL_LOST";
      2:       return "REPORT_DROPPED";
      default: return "SYMBOL_DONE";
    endcase
  endfunction

  // CLOCKS
  // hclk runs free. clk is stopped low and restarted before each case, with its first rising
  // edge at the chosen phase after a rising edge of hclk.
  real  hclk_period_ns = 20.833;
  real  clk_period_ns  = 12.82;
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  bit   clk_run = 1'b0;

  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  always begin
    wait (clk_run);
    clk = 1'b1;
    #(clk_period_ns / 2.0);
    clk = 1'b0;
    #(clk_period_ns / 2.0);
  end

  task automatic restart_clk(input real phase_ns);
    clk_run = 1'b0;
    #(clk_period_ns);
    @(posedge hclk);
    #(phase_ns);
    clk_run = 1'b1;
  endtask

  // Rising edges of hclk, so that a latency counts the edges after the clk edge that took the
  // event, whichever clock the simulator runs first in a shared time step.
  realtime hclk_edge_times [$];

  always @(posedge hclk) begin
    hclk_edge_times.push_back($realtime);
    if (hclk_edge_times.size() > 4096) void'(hclk_edge_times.pop_front());
  end

  function automatic int edges_between(input realtime after_time, input realtime until_time);
    int count = 0;
    foreach (hclk_edge_times[index]) begin
      if (hclk_edge_times[index] > after_time && hclk_edge_times[index] <= until_time) count++;
    end
    return count;
  endfunction

  // DUT
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        cfg_request;
  logic [3:0]  events = '0;                      // indexed by STATUS bit

  sdd_ahb dut (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (3'd2), .hready (1'b1), .hwdata (hwdata), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .irq (), .clk (clk), .core_rst_n (core_rst_n), .scan_en (1'b0), .cfg_request (cfg_request),
    .cfg_hold_enable (), .cfg_hold_threshold (), .cfg_hold_wshift (), .cfg_disable_waiting (),
    .cfg_taken (cfg_request), .acc_request (), .acc_write (), .acc_addr (), .acc_wdata (), .acc_mask (),
    .acc_done (1'b0), .acc_rdata (32'd0), .acc_error (1'b0),
    .ev_set_dropped (events[0]), .ev_symbol_lost (events[1]), .ev_report_dropped (events[2]),
    .ev_symbol_done (events[3])
  );

  // The STATUS register's own event bits give the edge that sets a bit. Every case also reads
  // STATUS over the bus and fails when the two differ.
  wire [3:0] status_bits = dut.status_events[3:0];

  // HOST BUS
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
      #1;
    end
    rdata = hrdata;
  endtask

  // CASE STATE
  string   label;
  bit      watching = 1'b0;
  bit      raised [KINDS];                       // taken by a clk edge in this case
  realtime taken_at [KINDS];
  bit      seen [KINDS];
  realtime set_at [KINDS];
  int      set_edges [KINDS];                    // -1 when set with no event or too soon
  int      failed = 0;                           // checks
  int      failed_cases = 0;
  int      cases = 0;

  task automatic fail(input string message);
    failed++;
    $display("BENCH FAIL %s: %s", label, message);
  endtask

  function automatic void start_watch();
    for (int kind = 0; kind < KINDS; kind++) begin
      raised[kind] = 1'b0;
      seen[kind] = 1'b0;
      set_edges[kind] = -1;
    end
    watching = 1'b1;
  endfunction

  // STATUS WATCH
  always @(status_bits) begin
    if (watching) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (status_bits[kind] === 1'b1 && !seen[kind]) begin
          seen[kind] = 1'b1;
          set_at[kind] = $realtime;
          if (raised[kind]) begin
            set_edges[kind] = edges_between(taken_at[kind], $realtime);
            if (set_edges[kind] < MIN_LATENCY_HCLK) begin
              fail($sformatf("%s set at %0.3f ns, %0d hclk edges after its event, too soon to be its own",
                             kind_name(kind), $realtime, set_edges[kind]));
              set_edges[kind] = -1;
            end
          end else begin
            fail($sformatf("%s set at %0.3f ns with no event of its kind taken before it", kind_name(kind),
                           $realtime));
          end
        end else if (status_bits[kind] !== 1'b1 && seen[kind]) begin
          seen[kind] = 1'b0;
          fail($sformatf("%s fell at %0.3f ns with no clear", kind_name(kind), $realtime));
        end
      end
    end
  end

  // CORE RESET AND EVENTS
  // The reset falls at any time and rises just after a rising edge of clk, as the core reset
  // synchronizer releases it. Edge 0 is the first rising edge after the release.
  real reset_length_ns;
  int  bound_hclk = 64;

  task automatic hold_reset(output realtime fell_at, output realtime rose_at);
    core_rst_n = 1'b0;
    fell_at = $realtime;
    do @(posedge clk); while ($realtime < fell_at + reset_length_ns);
    #(RELEASE_DELAY_NS);
    core_rst_n = 1'b1;
    rose_at = $realtime;
  endtask

  task automatic raise_event(input int kind, input int edge_index);
    repeat (edge_index) @(posedge clk);
    events[kind] <= 1'b1;
    @(posedge clk);
    if (core_rst_n !== 1'b1) $fatal(1, "event reset race: %s: the edge that takes %s is in a reset", label,
                                     kind_name(kind));
    raised[kind] = 1'b1;
    taken_at[kind] = $realtime;
    events[kind] <= 1'b0;
  endtask

  task automatic wait_for_bit(input int kind);
    while (!seen[kind] && edges_between(taken_at[kind], $realtime) <= bound_hclk) @(posedge hclk);
  endtask

  task automatic clear_status();
    logic [31:0] status;
    transfer(1'b1, ADDR_STATUS, 32'h1F, status);
    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[3:0] !== 4'd0) fail($sformatf("STATUS reads %h after its clear", status));
  endtask

  // Bus and register must agree once the case is quiet.
  task automatic compare_status();
    logic [31:0] status;
    transfer(1'b0, ADDR_STATUS, '0, status);
    if (status[3:0] !== status_bits) begin
      fail($sformatf("STATUS reads %h over the bus while its event bits hold %b", status, status_bits));
    end
  endtask

  // LATENCIES
  // A latency counts the rising edges of hclk after the clk edge that takes the event, up to and
  // including the one that sets the bit.
  int after_reset_min = 1 << 30;
  int after_reset_max = -1;
  int settled_min = 1 << 30;
  int settled_max = -1;
  int excused = 0;
  int excused_late = 0;                          // second reset after 16 hclk edges, the property bound
  int first_events = 0;
  real recovery_ns = 0.0;                        // release to the set of an event at edge 0

  function automatic string range_text(input int low, input int high);
    if (high < 0) return "min none max none";
    return $sformatf("min %0d max %0d", low, high);
  endfunction

  // An event with no reset after it must set its bit within the bound.
  task automatic judge_unreset(input string name, input int kind, output bit in_bound);
    in_bound = 1'b0;
    if (!seen[kind]) begin
      fail($sformatf("%s event %s not set within %0d hclk cycles, never set", name, kind_name(kind), bound_hclk));
    end else if (set_edges[kind] > bound_hclk) begin
      fail($sformatf("%s event %s not set within %0d hclk cycles, set after %0d", name, kind_name(kind),
                     bound_hclk, set_edges[kind]));
    end else begin
      in_bound = set_edges[kind] >= 0;
    end
  endtask

  // LONE EVENTS
  // One event of each kind long after the last reset, with the link settled.
  task automatic lone_events(input real phase_ns);
    restart_clk(phase_ns);
    repeat (bound_hclk) @(posedge hclk);
    for (int kind = 0; kind < KINDS; kind++) begin
      int case_failures = failed;
      bit in_bound;
      cases++;
      label = $sformatf("phase %0.3f ns, lone %s", phase_ns, kind_name(kind));
      clear_status();
      start_watch();
      repeat (3) @(posedge hclk);
      raise_event(kind, 2);
      wait_for_bit(kind);
      repeat (TRAILER_HCLK) @(posedge hclk);
      compare_status();
      watching = 1'b0;
      judge_unreset("lone", kind, in_bound);
      if (in_bound) begin
        if (set_edges[kind] < settled_min) settled_min = set_edges[kind];
        if (set_edges[kind] > settled_max) settled_max = set_edges[kind];
      end
      if (failed != case_failures) failed_cases++;
    end
  endtask

  // CASES
  task automatic run_case(input real phase_ns, input real fall_ns, input real gap_ns, input int first_edge,
                          input int second_edge, input int first_kind, input int second_kind);
    realtime first_fell, first_rose, second_fell, second_rose;
    int case_failures = failed;
    bit in_bound;

    cases++;
    label = $sformatf("phase %0.3f ns, fall %0.3f ns, gap %0.3f ns, first %s, second %s at edge %0d", phase_ns,
                      fall_ns, gap_ns,
                      first_edge < 0 ? "none" : $sformatf("%s at edge %0d", kind_name(first_kind), first_edge),
                      kind_name(second_kind), second_edge);

    restart_clk(phase_ns);
    repeat (2) @(posedge hclk);
    clear_status();
    start_watch();

    // TWO RESETS
    // The first reset falls fall_ns after a rising edge of hclk, the second gap_ns after the
    // first one's release.
    @(posedge hclk);
    #(fall_ns);
    hold_reset(first_fell, first_rose);
    fork
      begin
        #(gap_ns);
        hold_reset(second_fell, second_rose);
      end
      if (first_edge >= 0) raise_event(first_kind, first_edge);
    join
    if (first_edge >= 0 && taken_at[first_kind] >= second_fell) begin
      $fatal(1, "event reset race: %s: the first event came after the second reset fell", label);
    end
    raise_event(second_kind, second_edge);
    wait_for_bit(second_kind);
    repeat (TRAILER_HCLK) @(posedge hclk);
    compare_status();
    watching = 1'b0;

    // FIRST EVENT
    // Set before the second reset fell, or excused because that reset came first.
    if (first_edge >= 0) begin
      first_events++;
      if (seen[first_kind] && set_at[first_kind] < second_fell) begin
        if (set_edges[first_kind] > bound_hclk) begin
          fail($sformatf("first event %s not set within %0d hclk cycles, set after %0d", kind_name(first_kind),
                         bound_hclk, set_edges[first_kind]));
        end else if (set_edges[first_kind] >= 0) begin
          if (set_edges[first_kind] < after_reset_min) after_reset_min = set_edges[first_kind];
          if (set_edges[first_kind] > after_reset_max) after_reset_max = set_edges[first_kind];
        end
      end else if (edges_between(taken_at[first_kind], second_fell) <= bound_hclk) begin
        excused++;
        if (edges_between(taken_at[first_kind], second_fell) > 16) excused_late++;
      end else begin
        fail($sformatf("first event %s not set within %0d hclk cycles, %s", kind_name(first_kind), bound_hclk,
                       seen[first_kind] ? $sformatf("set after %0d", set_edges[first_kind]) : "never set"));
      end
    end

    // SECOND EVENT
    judge_unreset("second", second_kind, in_bound);
    if (in_bound) begin
      if (set_edges[second_kind] < after_reset_min) after_reset_min = set_edges[second_kind];
      if (set_edges[second_kind] > after_reset_max) after_reset_max = set_edges[second_kind];
      if (second_edge == 0 && set_at[second_kind] - second_rose > recovery_ns) begin
        recovery_ns = set_at[second_kind] - second_rose;
      end
    end

    if (failed != case_failures) begin
      failed_cases++;
      if (failed_cases <= REPORT_LIMIT) begin
        $display("event reset race: %s: first reset %0.3f to %0.3f ns, second %0.3f to %0.3f ns", label,
                 first_fell, first_rose, second_fell, second_rose);
        for (int kind = 0; kind < KINDS; kind++) begin
          if (raised[kind]) begin
            $display("event reset race: %s: %s taken at %0.3f ns, %s", label, kind_name(kind), taken_at[kind],
                     seen[kind] ? $sformatf("set at %0.3f ns", set_at[kind]) : "not set");
          end
        end
      end
    end
  endtask

  // EDGE LISTS
  // Edges 0 to 7 each, then every offset_step-th edge to the last.
  typedef int edge_list_t [$];

  function automatic edge_list_t second_edges(input int last, input int offset_step);
    edge_list_t list;
    for (int index = 0; index <= last; index += (index < 8) ? 1 : offset_step) list.push_back(index);
    return list;
  endfunction

  // Edges 0 to 3 and the last six before the second reset each, every offset_step-th edge
  // between them, and none (-1) when no edge comes before that reset.
  function automatic edge_list_t first_edges(input int last, input int offset_step);
    edge_list_t list;
    if (last < 0) begin
      list.push_back(-1);
      return list;
    end
    for (int index = 0; index <= last; index++) begin
      if (index < 4 || index > last - 6 || (index - 4) % offset_step == 0) list.push_back(index);
    end
    return list;
  endfunction

  // SEQUENCE
  initial begin
    automatic real phase_step_ns = 0.4;
    automatic int  offset_step = 4;
    real        step_ns;
    real        gap_last_ns;
    int         offset_last;
    edge_list_t seconds;

    #0;
    void'($value$plusargs("bound_hclk=%d", bound_hclk));
    void'($value$plusargs("offset_step=%d", offset_step));
    reset_length_ns = 3.0 * ((hclk_period_ns > clk_period_ns) ? hclk_period_ns : clk_period_ns);
    // The gaps run past the event link's recovery after a core reset, about six clk and six hclk
    // periods by the handshake's stages, and the second event's offsets over the same span.
    gap_last_ns = 8.0 * clk_period_ns + 12.0 * hclk_period_ns;
    void'($value$plusargs("gap_last_ns=%f", gap_last_ns));
    offset_last = int'($ceil(gap_last_ns / clk_period_ns));
    void'($value$plusargs("offset_last=%d", offset_last));
    step_ns = gap_last_ns / 40.0;
    void'($value$plusargs("phase_step_ns=%f", phase_step_ns));
    void'($value$plusargs("step_ns=%f", step_ns));
    seconds = second_edges(offset_last, offset_step);
    $display("event reset race: sweep at hclk %0.3f ns, reset %0.3f ns, phase step %0.3f ns, gaps 0 to %0.3f ns by %0.3f ns, second event at %0d edges from 0 to %0d, bound %0d hclk cycles",
             hclk_period_ns, reset_length_ns, phase_step_ns, gap_last_ns, step_ns, seconds.size(),
             seconds[$], bound_hclk);

    // BRING-UP
    label = "start-up";
    clk_run = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    begin
      realtime fell_at, rose_at;
      hold_reset(fell_at, rose_at);
    end
    repeat (bound_hclk) @(posedge hclk);
    clear_status();

    // SWEEP
    // The phase runs over one clk period, at the middle of each step so that no edges of the two
    // clocks coincide. At 19.5 MHz hclk is exactly four clk periods, and only a step well under
    // 1 ns puts their edges inside the synchronizers' window. The first reset's fall moves through
    // the hclk period from case to case by a golden-ratio stride rather than by a sweep of its
    // own.
    for (int phase = 0; (phase + 0.5) * phase_step_ns < clk_period_ns; phase++) begin
      automatic real phase_ns = (phase + 0.5) * phase_step_ns;
      lone_events(phase_ns);
      for (int step = 0; step * step_ns <= gap_last_ns; step++) begin
        automatic real        gap_ns = step * step_ns;
        automatic int         first_last =
          int'($floor((gap_ns - EDGE_MARGIN_NS + RELEASE_DELAY_NS) / clk_period_ns)) - 1;
        automatic edge_list_t firsts = first_edges(first_last, offset_step);
        foreach (firsts[first]) begin
          foreach (seconds[second]) begin
            // Kinds mixed from the sweep's indices, so that every pair meets every offset.
            automatic int  mix = phase * 131 + step * 31 + first * 7 + second;
            automatic int  first_kind = mix % KINDS;
            automatic int  second_kind = (first_kind + 1 + (mix / KINDS) % 3) % KINDS;
            automatic real fall_ns = (cases * 0.6180339887 - $floor(cases * 0.6180339887)) * hclk_period_ns;
            run_case(phase_ns, fall_ns, gap_ns, firsts[first], seconds[second], first_kind, second_kind);
          end
        end
      end
    end

    // RESULTS
    sdd_sync_late_pkg::report();
    $display("event reset race: %0d first events, %0d of them cut by the second reset before their bit was set, %0d of those more than 16 hclk edges after their take",
             first_events, excused, excused_late);
    $display("event reset race: lone event at hclk %0.3f ns, latency %s hclk cycles", hclk_period_ns,
             range_text(settled_min, settled_max));
    $display("event reset race: longest recovery %0.3f ns from the release to the bit of an event at edge 0",
             recovery_ns);
    $display("event reset race: hclk %0.3f ns, %0d cases, %0d failed, %0d excused, latency after reset %s hclk cycles, latency with the link settled %s hclk cycles",
             hclk_period_ns, cases, failed_cases, excused, range_text(after_reset_min, after_reset_max),
             range_text(settled_min, settled_max));
    if (failed != 0) begin
      $error("event reset race: %0d checks failed", failed);
    end else if (sdd_sync_late_pkg::in_window == 0 || excused == 0) begin
      $error("event reset race: the sweep never sampled inside a window or never cut a first event");
    end else if (recovery_ns >= gap_last_ns) begin
      $error("event reset race: the gaps end at %0.3f ns, inside the recovery of %0.3f ns", gap_last_ns,
             recovery_ns);
    end else begin
      $display("event reset race: cases passed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5s;
    $fatal(1, "event reset race: watchdog expired");
  end

endmodule
