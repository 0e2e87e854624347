`timescale 1ns / 1ps

module sdd_tb;
  import sdd_model_pkg::*;

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD     = 12'h008;
  localparam logic [11:0] ADDR_WSHIFT        = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_PERF_SET      = 12'h020;
  localparam logic [11:0] ADDR_PERF_DECISION = 12'h024;
  localparam logic [11:0] ADDR_SYMBOLS       = 12'h028;
  localparam logic [11:0] ADDR_DROPS         = 12'h02C;
  localparam logic [11:0] ADDR_SRAM          = 12'h400;

  localparam int SET_DROPPED    = 0;
  localparam int SYMBOL_LOST    = 1;
  localparam int REPORT_DROPPED = 2;
  localparam int SYMBOL_DONE    = 3;
  localparam int CORE_RESET     = 4;
  localparam int CORE_READY     = 8;
  localparam int CONFIG_PENDING = 9;
  localparam int SLIP_SEEN      = 31;         // of PERF_DECISION, stepping B

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_HIGH   = 2;

  localparam longint CYCLE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int AHB_WAIT_LIMIT = 4000;   // fabric cycles; a host write may wait out a weight run
  localparam int KEEP_ALL    = 0;
  localparam int KEEP_FIVE   = 1;         // sets 0 to 3 and 125 kept, the others dropped short
  localparam int KEEP_ENDS   = 2;         // sets 0 and 125 kept

  // CLOCKS
  real clk_period  = 12.82;
  real hclk_period = 20.833;
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  longint clk_cycle  = 0;
  longint hclk_cycle = 0;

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
  logic [2:0]   hsize     = 3'd0;
  logic         hready;
  logic [31:0]  hwdata    = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // Another slave may hold the bus, which the interconnect shows on hready.
  logic other_stall = 1'b0;
  assign hready = hreadyout & !other_stall;

  sdd dut (.*);

  // RESULTS
  int    failures = 0;
  int    compared = 0;
  int    reports_wanted = 0;
  string test_name = "workload";
  int    seed = 1;
  bit    strict = 1'b0;                 // +strict: expectations the specified algorithm is known to miss
  bit    stepping_b = 1'b0;             // +stepping=B, or the model's default stepping
  logic [31:0] scene_state = 32'h0;

  // MODEL OUTCOMES
  // One outcome is followed for each configuration sequence that the core may have taken; reports
  // rule the others out. A request is raised by the host side and taken by the core.
  class outcome;
    sdd_model    model;
    bit          pending;
    logic [31:0] hold_ctrl;
    logic [31:0] hold_threshold;
    logic [31:0] hold_wshift;
    bit          reraise;
    bit          enabled;
    string       label;
  endclass

  outcome outcomes[$];

  // A second model beside the outcomes, fed the same sets, for cases that show what a change of
  // factors or of stepping does to the reports. It is never compared with the design.
  sdd_model shadow_model;

  logic [31:0] shadow_ctrl      = '0;
  logic [31:0] shadow_threshold = '0;
  logic [31:0] shadow_wshift    = '0;

  // STIMULUS AND FRAMING
  sdd_stimulus stimulus;
  int  lanes = 8;
  int  epl = 12;
  int  weight_words = 96;
  int  pass_slots = 192;                  // 16 x EPL
  int  slot_surplus = 0;                  // slots a pass has beyond the eight-lane pass
  int  spacing_rate = 260;                // the sample rate's set spacing
  int  spacing_relaxed = 230;             // the cases' spacing, a fixed margin over the pass
  int  last_set_limit = 260;              // set cycles of a symbol's last set
  bit  core_in_reset = 1'b1;
  bit  core_enabled = 1'b0;
  bit  symbol_open = 1'b0;
  int  set_index = 0;
  int  symbols_started = 0;
  int  decided_base = 0;
  int  lost_base = 0;
  int  expected_set_drops = 0;
  int  expected_report_drops = 0;
  logic [4:0] status_expected = '0;
  int  status_decided_seen = 0;
  int  status_lost_seen = 0;
  int  decision_figure = 0;               // a last set's cycles to its last timing write, once measured

  // EVENTS HELD THROUGH A FABRIC RESET
  // The derivative's RTL (six and seven lanes) holds an event that the core takes in a fabric
  // reset until the event link is up again, where steppings A and B lose it. An owed bit must
  // read 1 from its due cycle on; an open bit may read 1 until a host clear after its due cycle.
  bit         events_held = 1'b0;
  longint     event_first[4] = '{default: -100000};   // core cycles of each kind's latest event
  longint     event_last[4] = '{default: -100000};
  logic [3:0] held_owed = '0;
  logic [3:0] held_open = '0;
  longint     held_last[4] = '{default: 0};
  longint     fabric_fall_cycle = 0;
  logic [31:0] timing_before_end = '0;
  logic [31:0] timing_after_end = '0;
  longint last_start = -100000;
  longint last_kept_start = -100000;
  longint first_kept_start = -100000;
  int  kept_in_symbol = 0;
  int  boost_set = -1;
  int  start_lag = -1;
  int  boost_pen = 0;
  int  boost_electrode = 0;
  int  boost_amount = 0;
  int  host_weight[4][96];
  logic [15:0] host_wshift = '0;

  typedef struct {
    int symbol[4];
    int timing[4];
  } truth_t;

  truth_t truth_open;
  event   symbol_end_event;
  int     outcomes_at_end = 1;
  bit     release_core_at_beat = 1'b0;
  truth_t truth[$];
  report_t received[$];

  // REPORT MONITOR
  int          ready_mode = READY_RANDOM;
  int          ready_percent = 60;
  bit          report_stalled = 1'b0;
  logic [63:0] report_held = '0;
  int          reset_clk_edges = 0;

  // AHB PROTOCOL AND INTERRUPT CHECKS
  bit         bus_data_phase = 1'b0;
  bit         bus_error_first = 1'b0;
  int         fabric_reset_edges = 0;
  logic [4:0] irq_enable_value = '0;
  int         irq_expect = 0;              // 0 unknown, 1 low, 2 high
  longint     irq_expect_from = 0;

  // Every single transfer is made by one process; callers post a request and wait for it.
  logic [11:0] transfer_addr = '0;
  bit          transfer_write = 1'b0;
  logic [2:0]  transfer_size = 3'd2;
  logic [31:0] transfer_wdata = '0;
  int          transfer_expect = 0;      // 0 OKAY, 1 ERROR, 2 either, 3 unchecked
  bit          transfer_release = 1'b0;  // raise hresetn with the address phase
  logic [31:0] transfer_rdata = '0;
  bit          transfer_error = 1'b0;
  int          transfer_waits = 0;
  bit          transfer_aborted = 1'b0;
  bit          transfer_request = 1'b0;
  int          transfer_job = 0;
  logic [11:0] sequence_addrs[$];
  bit          sequence_writes[$];
  logic [31:0] sequence_datas[$];
  logic [31:0] sequence_rdatas[$];
  bit          sequence_errors[$];

  localparam int BUS_SINGLE   = 0;
  localparam int BUS_SEQUENCE = 1;
  localparam int BUS_UNTAKEN  = 2;
  localparam int BUS_WATCH    = 3;

  // Every set is driven by one process as well.
  bit set_request = 1'b0;
  int set_job = 0;
  bit set_sym = 1'b0;
  int set_beats = 6;
  bit set_trail = 1'b1;
  bit set_overrun = 1'b0;
  bit set_counted = 1'b0;
  int set_n = 0;
  int set_decided_before = 0;
  logic signed [7:0] beat_samples[96];
  bit beat_sym = 1'b0;
  int beat_count = 6;
  bit beat_trail = 1'b1;

  localparam int SET_FULL  = 0;
  localparam int SET_SHORT = 1;
  localparam int SET_STRAY = 2;

  // Resets, too, are driven by one process.
  bit reset_request = 1'b0;
  int reset_job = 0;

  localparam int RESET_CORE     = 0;
  localparam int RELEASE_CORE   = 1;
  localparam int RESET_FABRIC   = 2;
  localparam int RELEASE_FABRIC = 3;
  localparam int POWER_ON       = 4;
  localparam int TEST_MODE_ON   = 5;
  localparam int TEST_MODE_OFF  = 6;
  localparam int RESET_CORE_AT  = 7;        // rst_n falls at reset_time_ns
  localparam int RESET_FABRIC_AFTER = 8;    // hresetn falls reset_delay_ns after the request
  localparam int RESET_CORE_PULSE = 9;      // rst_n low from reset_time_ns for reset_width_ns
  localparam int RESET_FABRIC_AT  = 10;     // hresetn falls at reset_time_ns

  real    reset_time_ns = 0.0;
  real    reset_delay_ns = 0.0;
  real    reset_width_ns = 0.0;
  real    last_start_time = 0.0;            // when the last set's first beat was driven

  // TESTS
  bit traffic_run = 1'b0;

  // SUSTAINED STREAM
  int     spacing_wanted = 0;               // +spacing=N for the sustained workload
  bit     stream_watch = 1'b0;
  int     stream_sets = 0;
  longint stream_previous = 0;
  longint stream_widest = 0;
  longint stream_narrowest = 0;

  // RESET SWEEPS
  // Each event the sweep's traffic causes, with the core cycles it may fall between, and each
  // change of SRAM 9 that the model made at once while port 0 writes it over the following cycles.
  typedef struct {
    int     kind;
    longint first;
    longint last;
  } sweep_event_t;

  class sweep_change;
    logic [31:0] image[256];
    longint      written_by;
  endclass

  sweep_event_t sweep_events[$];
  sweep_change  sweep_changes[$];
  bit     sweep_stop = 1'b0;
  int     sweep_step = 1;                   // +sweep_step=N runs every Nth point
  int     sweep_figure = 0;                 // a lone last set's cycles to its last timing write
  longint hresetn_rise_cycle = 0;
  int     status_first_clear = 0;           // STATUS reads with CORE_READY low and CORE_RESET still clear
  real    anchor_time[string];
  longint anchor_cycle[string];

  // A STATUS stream across a core reset: an optional lead access, STATUS reads back to back, an
  // access after the first read that shows CORE_READY low and one after the first read that shows
  // it high again. Each of the two goes on the bus in the cycle whose CORE_READY the read showed.
  localparam int WATCH_LEAD = 0;
  localparam int WATCH_LOW  = 1;
  localparam int WATCH_HIGH = 2;

  logic [11:0] watch_addr[3];
  bit          watch_write[3];
  logic [31:0] watch_wdata[3];
  bit          watch_use[3];
  bit          watch_done[3];
  bit          watch_error[3];
  logic [31:0] watch_rdata[3];
  int          watch_waits[3];
  real         watch_lead_ns = 0.0;
  string       watch_seen = "";
  logic [31:0] watch_status[$];

  // PROCEDURES
  // Methods of a class are compiled once, where a module task would be copied into every caller.
  class bench_procedures;

    function automatic void fail(string text);
      failures++;
      if (failures <= 100) $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    endfunction

    function automatic void note(string text);
      $display("note %0.1f ns: %s", $realtime, text);
    endfunction

    function automatic string report_text(report_t r);
      return $sformatf("pen %0d present %0d shift %0d late %0d slip %0d seq %0d ws %0d row %0d col %0d metric %0d",
                       r.pen, r.present, r.shift, r.late, r.slip, r.sequence_number, r.weight_shift,
                       r.row, r.col, $signed(r.metric));
    endfunction

    function automatic outcome copy_outcome(outcome source, string label);
      outcome result = new source;
      result.model = new source.model;
      result.label = label;
      return result;
    endfunction

    function automatic string report_diff(report_t got, report_t want);
      string text = "";
      if (got.pen !== want.pen) text = {text, $sformatf(" pen %0d/%0d", got.pen, want.pen)};
      if (got.present !== want.present) text = {text, $sformatf(" present %0d/%0d", got.present, want.present)};
      if (got.shift !== want.shift) text = {text, $sformatf(" shift %0d/%0d", got.shift, want.shift)};
      if (got.late !== want.late) text = {text, $sformatf(" late %0d/%0d", got.late, want.late)};
      if (got.slip !== want.slip) text = {text, $sformatf(" slip %0d/%0d", got.slip, want.slip)};
      if (got.sequence_number !== want.sequence_number)
        text = {text, $sformatf(" sequence %0d/%0d", got.sequence_number, want.sequence_number)};
      if (got.weight_shift !== want.weight_shift)
        text = {text, $sformatf(" weight_shift %0d/%0d", got.weight_shift, want.weight_shift)};
      if (got.row !== want.row) text = {text, $sformatf(" row %0d/%0d", got.row, want.row)};
      if (got.col !== want.col) text = {text, $sformatf(" col %0d/%0d", got.col, want.col)};
      if (got.metric !== want.metric)
        text = {text, $sformatf(" metric %0d/%0d", $signed(got.metric), $signed(want.metric))};
      return text;
    endfunction

    function automatic void take_report(logic [63:0] data);
      report_t got = data;
      int alive[$];
      if ($isunknown(data)) begin
        fail($sformatf("report with unknown bits %h", data));
        return;
      end
      foreach (outcomes[i]) begin
        if (outcomes[i].model.reports.size() > 0 && outcomes[i].model.reports[0] === got) alive.push_back(i);
      end
      if (alive.size() == 0) begin
        if (outcomes[0].model.reports.size() == 0) begin
          fail($sformatf("unexpected report: %s", report_text(got)));
        end else begin
          fail($sformatf("report %0d differs (got/expected):%s; expected %s", compared,
                         report_diff(got, outcomes[0].model.reports[0]),
                         report_text(outcomes[0].model.reports[0])));
          foreach (outcomes[i]) if (outcomes[i].model.reports.size() > 0) void'(outcomes[i].model.reports.pop_front());
        end
      end else begin
        for (int i = outcomes.size() - 1; i >= 0; i--) begin
          if (!(i inside {alive})) begin
            note($sformatf("outcome '%s' ruled out by report %0d", outcomes[i].label, compared));
            outcomes.delete(i);
          end
        end
        foreach (outcomes[i]) void'(outcomes[i].model.reports.pop_front());
      end
      compared++;
      received.push_back(got);
    endfunction

    function automatic void expect_irq(int level, int delay);
      irq_expect = level;
      irq_expect_from = hclk_cycle + delay;
    endfunction

    // AHB MASTER
    function automatic logic [3:0] lane_mask(logic [1:0] offset, logic [2:0] size);
      case (size)
        3'd0:    return 4'b0001 << offset;
        3'd1:    return offset[1] ? 4'b1100 : 4'b0011;
        default: return 4'b1111;
      endcase
    endfunction

    function automatic logic [31:0] byte_mask_bits(logic [3:0] lanes_on);
      logic [31:0] bits;
      for (int j = 0; j < 4; j++) bits[8*j +: 8] = {8{lanes_on[j]}};
      return bits;
    endfunction

    function automatic void judge_transfer();
      string kind = transfer_write ? "write" : "read";
      if (transfer_aborted) begin
        fail($sformatf("%s at %h aborted", kind, transfer_addr));
        return;
      end
      if (transfer_expect == 0 && transfer_error) fail($sformatf("%s at %h got ERROR", kind, transfer_addr));
      if (transfer_expect == 1 && !transfer_error) fail($sformatf("%s at %h got OKAY, expected ERROR", kind, transfer_addr));
      if (is_fabric_register(transfer_addr) && transfer_waits != 0)
        fail($sformatf("fabric register %h answered after %0d wait states", transfer_addr, transfer_waits));
      if (!is_fabric_register(transfer_addr) && !transfer_error && transfer_waits == 0)
        fail($sformatf("core access at %h answered with no wait state", transfer_addr));
      if (transfer_write && !transfer_error) after_write(transfer_addr, transfer_wdata, lane_mask(transfer_addr[1:0], transfer_size));
    endfunction

    task automatic transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, input int expect_error, input bit release_reset,
                            output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
      transfer_addr = addr;
      transfer_write = write;
      transfer_size = size;
      transfer_wdata = wdata;
      transfer_expect = expect_error;
      transfer_release = release_reset;
      transfer_job = BUS_SINGLE;
      transfer_request = 1'b1;
      wait (!transfer_request);
      rdata = transfer_rdata;
      error = transfer_error;
      waits = transfer_waits;
      aborted = transfer_aborted;
    endtask

    // An unchecked transfer, for callers that judge the outcome themselves.
    task automatic ahb(input logic [11:0] addr, input bit write, input logic [2:0] size,
                       input logic [31:0] wdata, output logic [31:0] rdata,
                       output bit error, output int waits, output bit aborted);
      transfer(addr, write, size, wdata, 3, 1'b0, rdata, error, waits, aborted);
    endtask

    function automatic bit is_fabric_register(logic [11:0] addr);
      return addr < 12'h020 || (addr >= 12'h030 && addr < 12'h400) || addr >= 12'h800;
    endfunction

    function automatic bit is_config_register(logic [11:0] addr);
      return addr[11:2] == ADDR_CTRL[11:2] || addr[11:2] == ADDR_THRESHOLD[11:2] || addr[11:2] == ADDR_WSHIFT[11:2];
    endfunction

    function automatic logic [31:0] merge_lanes(logic [31:0] old, logic [31:0] data, logic [3:0] lanes_on);
      logic [31:0] on = byte_mask_bits(lanes_on);
      return (old & ~on) | (data & on);
    endfunction

    // CONFIGURATION REQUESTS
    function automatic void raise_requests();
      foreach (outcomes[i]) begin
        if (!outcomes[i].pending) begin
          outcomes[i].hold_ctrl = shadow_ctrl;
          outcomes[i].hold_threshold = shadow_threshold;
          outcomes[i].hold_wshift = shadow_wshift;
          outcomes[i].pending = 1'b1;
          outcomes[i].reraise = 1'b1;
        end
      end
    endfunction

    function automatic bit shadow_differs(outcome o);
      return o.hold_ctrl[0] != shadow_ctrl[0] || o.hold_threshold != shadow_threshold || o.hold_wshift[15:0] != shadow_wshift[15:0];
    endfunction

    function automatic void take_config(outcome o);
      o.model.configure(o.hold_ctrl[0], o.hold_threshold, o.hold_wshift[15:0]);
      o.enabled = o.hold_ctrl[0];
      o.pending = 1'b0;
      if (o.reraise && shadow_differs(o)) begin
        o.hold_ctrl = shadow_ctrl;
        o.hold_threshold = shadow_threshold;
        o.hold_wshift = shadow_wshift;
        o.pending = 1'b1;
      end
    endfunction

    function automatic void follow_enable();
      bit enabled = outcomes[0].enabled;
      foreach (outcomes[i])
        if (outcomes[i].enabled != enabled) fail("open outcomes disagree on ENABLE; the bench cannot follow");
      if (enabled && !core_enabled) symbol_open = 1'b0;
      if (!enabled) symbol_open = 1'b0;
      core_enabled = enabled;
    endfunction

    // The core is idle: every raised request is taken at once.
    function automatic void take_all_now();
      foreach (outcomes[i]) begin
        for (int guard = 0; guard < 8 && outcomes[i].pending; guard++) take_config(outcomes[i]);
      end
      follow_enable();
    endfunction

    // At a symbol end the core takes a pending request. A request raised again after that
    // acknowledge may still meet the idle gap before the next set or wait for the next symbol
    // end, so both are followed.
    function automatic void take_at_symbol_end();
      int count = outcomes.size();
      for (int i = 0; i < count; i++) begin
        if (outcomes[i].pending) begin
          take_config(outcomes[i]);
          if (outcomes[i].pending) begin
            outcome early = copy_outcome(outcomes[i], {outcomes[i].label, "+early"});
            while (early.pending) take_config(early);
            outcomes[i].label = {outcomes[i].label, "+late"};
            outcomes.push_back(early);
          end
        end
      end
      if (outcomes.size() > 6) fail("too many open configuration outcomes");
      follow_enable();
    endfunction

    // MODEL CALLS
    function automatic void models_symbol_start();
      foreach (outcomes[i]) outcomes[i].model.symbol_start();
      if (shadow_model != null) shadow_model.symbol_start();
    endfunction

    function automatic void models_kept_set(int n, logic signed [7:0] samples[96]);
      foreach (outcomes[i]) outcomes[i].model.kept_set(n, samples);
      if (shadow_model != null) shadow_model.kept_set(n, samples);
    endfunction

    function automatic void models_host_write(int word, logic [31:0] data, logic [3:0] mask);
      foreach (outcomes[i]) outcomes[i].model.host_write(word, data, mask);
      if (shadow_model != null) shadow_model.host_write(word, data, mask);
    endfunction

    // SLIP_SEEN as read rules out the open outcomes that expect the other value.
    function automatic void match_slip_seen(logic seen, string where);
      int alive = 0;
      foreach (outcomes[i]) if (outcomes[i].model.slip_seen === seen) alive++;
      if (alive == 0) begin
        fail($sformatf("PERF_DECISION SLIP_SEEN reads %b, expected %0d %s", seen, outcomes[0].model.slip_seen, where));
        return;
      end
      for (int i = outcomes.size() - 1; i >= 0; i--) begin
        if (outcomes[i].model.slip_seen !== seen) begin
          note($sformatf("outcome '%s' ruled out by SLIP_SEEN %s", outcomes[i].label, where));
          outcomes.delete(i);
        end
      end
    endfunction

    function automatic int decided_now();
      return outcomes[0].model.symbols_decided - decided_base;
    endfunction

    function automatic int lost_now();
      return outcomes[0].model.symbols_lost - lost_base;
    endfunction

    // REGISTER ACCESS
    // Expected responses: 0 OKAY, 1 ERROR, 2 either.
    task automatic access(input logic [11:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          input int expect_error);
      int waits;
      bit aborted;
      transfer(addr, write, size, wdata, expect_error, 1'b0, rdata, error, waits, aborted);
    endtask

    function automatic void after_write(logic [11:0] addr, logic [31:0] data, logic [3:0] lanes_on);
      case (addr[11:2])
        ADDR_CTRL[11:2]: begin
          shadow_ctrl = merge_lanes(shadow_ctrl, data, lanes_on) & 32'h1;
          if (core_in_reset) shadow_ctrl = '0;
        end
        ADDR_THRESHOLD[11:2]: shadow_threshold = merge_lanes(shadow_threshold, data, lanes_on);
        ADDR_WSHIFT[11:2]: shadow_wshift = merge_lanes(shadow_wshift, data, lanes_on) & 32'hFFFF;
        ADDR_STATUS[11:2]: begin
          if (lanes_on[0]) begin
            clear_held(data[3:0]);
            status_expected &= ~data[4:0];
          end
          if (core_in_reset) status_expected[CORE_RESET] = 1'b1;
          if (irq_expect == 2) expect_irq(0, 0);
        end
        ADDR_IRQ_ENABLE[11:2]: begin
          if (lanes_on[0]) irq_enable_value = data[4:0];
          if (irq_enable_value == 0) expect_irq(1, 3);
          else expect_irq(0, 0);
        end
        ADDR_DROPS[11:2]: begin
          if (lanes_on[1:0] != 0) expected_set_drops = 0;
          if (lanes_on[3:2] != 0) expected_report_drops = 0;
        end
        ADDR_PERF_DECISION[11:2]: begin
          foreach (outcomes[i]) outcomes[i].model.clear_slip_seen();
          if (shadow_model != null) shadow_model.clear_slip_seen();
        end
        default: ;
      endcase
      if (is_config_register(addr)) raise_requests();
      if (addr >= ADDR_SRAM && addr < 12'h800) models_host_write(int'(addr[9:2]), data, lanes_on);
    endfunction

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input int expect_error = 0);
      logic [31:0] rdata;
      bit error;
      access(addr, 1'b1, 3'd2, data, rdata, error, expect_error);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input int expect_error = 0);
      bit error;
      access(addr, 1'b0, 3'd2, '0, data, error, expect_error);
    endtask

    task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                             input string what = "");
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h) %s", addr, data, expected, mask, what));
    endtask

    task automatic read_status(output logic [31:0] data);
      read_reg(ADDR_STATUS, data);
      if ((data[4:0] & irq_enable_value) != 0) expect_irq(2, 2);
    endtask

    task automatic sram_write(input int word, input logic [31:0] data, input int expect_error = 0);
      write_reg(ADDR_SRAM + 12'(word * 4), data, expect_error);
    endtask

    task automatic sram_read(input int word, output logic [31:0] data, input int expect_error = 0);
      read_reg(ADDR_SRAM + 12'(word * 4), data, expect_error);
    endtask

    task automatic sram_check(input int word, input string where);
      logic [31:0] data;
      bit matched = 1'b0;
      sram_read(word, data);
      foreach (outcomes[i]) if (data === outcomes[i].model.sram9(word)) matched = 1'b1;
      if (!matched)
        fail($sformatf("SRAM 9 word %0d reads %h, expected %h (%s)", word, data, outcomes[0].model.sram9(word), where));
    endtask

    // Weights, timing word, sums and factors against the model.
    task automatic check_sram9(input string where);
      for (int word = 0; word < weight_words + 20; word++) begin
        if (word >= weight_words + 1 && word <= weight_words + 3) continue;
        sram_check(word, where);
      end
    endtask

    task automatic wait_config_taken();
      logic [31:0] status;
      int polls = 0;
      do begin
        read_status(status);
        if (++polls > 400) begin
          fail("CONFIG_PENDING never cleared");
          return;
        end
      end while (status[CONFIG_PENDING] !== 1'b0);
    endtask

    task automatic wait_core_ready();
      logic [31:0] status;
      int polls = 0;
      do begin
        read_status(status);
        if (++polls > 400) begin
          fail("CORE_READY never rose");
          return;
        end
      end while (status[CORE_READY] !== 1'b1 || status[CONFIG_PENDING] !== 1'b0);
    endtask

    // Writes that the core takes at once because it is idle.
    task automatic write_config_idle(input logic [11:0] addr, input logic [31:0] data);
      bit was_enabled = core_enabled;
      write_reg(addr, data);
      take_all_now();
      wait_config_taken();
      if (core_enabled && !was_enabled) enable_settles();
    endtask

    // The core loads the timing word and factors after it acknowledges an enable, and an
    // smp_sym during that load is not taken, so the next symbol comes a little later.
    task automatic enable_settles();
      repeat (100) @(posedge clk);
    endtask

    task automatic enable_decoder(input logic [31:0] threshold, input logic [15:0] wshift);
      write_config_idle(ADDR_THRESHOLD, threshold);
      write_config_idle(ADDR_WSHIFT, {16'h0, wshift});
      write_config_idle(ADDR_CTRL, 32'h1);
      if (!core_enabled) fail("the bench did not follow the enable");
    endtask

    // A disable is taken once no pass, decision or weight run is running or due, even in
    // mid-symbol. The caller sends no kept set until CONFIG_PENDING has cleared, so the model
    // takes it after every set accounted so far.
    task automatic disable_decoder();
      write_reg(ADDR_CTRL, 32'h0);
      take_all_now();
      wait_config_taken();
      if (core_enabled) fail("the bench did not follow the disable");
    endtask

    task automatic check_counters(input string where);
      check_reg(ADDR_SYMBOLS, {16'(lost_now()), 16'(decided_now())}, '1, where);
      check_reg(ADDR_DROPS, {16'(expected_report_drops > 65535 ? 65535 : expected_report_drops),
                             16'(expected_set_drops > 65535 ? 65535 : expected_set_drops)}, '1, where);
    endtask

    task automatic check_status(input string where);
      logic [31:0] status;
      logic [4:0] want;
      logic [4:0] either;
      note_events();
      want = status_want();
      either = status_either();
      read_status(status);
      if ((status[4:0] & ~either) !== want || status[CORE_READY] !== 1'b1)
        fail($sformatf("STATUS reads %h, expected events %b%s and CORE_READY (%s)", status, want,
                       either != 0 ? $sformatf(" with %b either way", either) : "", where));
    endtask

    // Sticky bits follow the events the bench has caused since they were last cleared. A
    // decision ends at its last timing write, a set is dropped within its beats and the cycle
    // after them, and a symbol is lost at the set that ends it.
    function automatic void note_events();
      if (decided_now() > status_decided_seen) begin
        status_expected[SYMBOL_DONE] = 1'b1;
        status_decided_seen = decided_now();
        if (decision_figure > 0)
          note_event_window(SYMBOL_DONE, last_start + decision_figure - 3, last_start + decision_figure + 3);
        else
          note_event_window(SYMBOL_DONE, last_start + 200 + slot_surplus - 3, last_start + last_set_limit + 3);
      end
      if (lost_now() > status_lost_seen) begin
        status_expected[SYMBOL_LOST] = 1'b1;
        status_lost_seen = lost_now();
        note_event_window(SYMBOL_LOST, clk_cycle - 8, clk_cycle + 8);
      end
    endfunction

    function automatic void note_event_window(int kind, longint first, longint last);
      event_first[kind] = first;
      event_last[kind] = last;
    endfunction

    // The bound of 33 hclk edges from an event to its STATUS bit (specification, section Clocks
    // and resets), in core cycles with two to spare.
    function automatic int event_bound_cycles();
      return int'($ceil(33.0 * hclk_period / clk_period)) + 2;
    endfunction

    // A held event is due once the bound has passed from its last cycle or from the release of
    // hresetn, whichever is later, because the core flips its toggle as the link comes up.
    function automatic longint held_due(int kind);
      if (hresetn_rise_cycle <= fabric_fall_cycle) return CYCLE_NEVER;
      return ((held_last[kind] > hresetn_rise_cycle) ? held_last[kind] : hresetn_rise_cycle) + event_bound_cycles();
    endfunction

    function automatic logic [4:0] status_want();
      logic [4:0] bits = status_expected;
      for (int k = 0; k < 4; k++) if (held_owed[k] && clk_cycle >= held_due(k)) bits[k] = 1'b1;
      return bits;
    endfunction

    function automatic logic [4:0] status_either();
      logic [4:0] bits = '0;
      for (int k = 0; k < 4; k++) bits[k] = (held_owed[k] && clk_cycle < held_due(k)) || held_open[k];
      return bits & ~status_want();
    endfunction

    // A clear before an owed event's due cycle may come before or after its report. The write
    // took effect a cycle or two before the bench sees it done.
    function automatic void clear_held(logic [3:0] bits);
      longint cleared = clk_cycle - 2;
      for (int k = 0; k < 4; k++) begin
        if (!bits[k]) continue;
        if (cleared < held_due(k)) held_open[k] |= held_owed[k];
        else held_open[k] = 1'b0;
        held_owed[k] = 1'b0;
      end
    endfunction

    task automatic clear_status(input logic [4:0] bits);
      write_reg(ADDR_STATUS, {27'h0, bits});
    endtask

    // SAMPLE BUS
    function automatic logic [127:0] beat_data(logic signed [7:0] samples[96], int beat);
      logic [127:0] data;
      for (int j = 0; j < 16; j++) data[8*j +: 8] = samples[16*beat + j];
      return data;
    endfunction

    function automatic logic [127:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    task automatic wait_cycle(longint cycle);
      while (clk_cycle < cycle) @(posedge clk);
    endtask

    function automatic void symbol_begin();
      models_symbol_start();
      symbol_open = 1'b1;
      set_index = 0;
      kept_in_symbol = 0;
      symbols_started++;
      for (int a = 0; a < 4; a++) begin
        truth_open.symbol[a] = stimulus.symbol[a];
        truth_open.timing[a] = stimulus.true_timing[a];
      end
      note_events();
    endfunction

    // A dropped set 125 ends its symbol lost there, not at the next smp_sym.
    function automatic void set_dropped();
      int n = (set_job == SET_SHORT) ? set_index : set_n;
      expected_set_drops++;
      status_expected[SET_DROPPED] = 1'b1;
      note_event_window(SET_DROPPED, last_start, last_start + 8);
      foreach (outcomes[i]) outcomes[i].model.dropped_set(n);
      if (shadow_model != null) shadow_model.dropped_set(n);
    endfunction

    // Requests to the pin drivers.
    task automatic reset_pins(input int job);
      reset_job = job;
      reset_request = 1'b1;
      wait (!reset_request);
    endtask

    task automatic core_reset_assert();
      reset_pins(RESET_CORE);
      core_reset_begins();
    endtask

    task automatic core_reset_release();
      reset_pins(RELEASE_CORE);
    endtask

    task automatic fabric_reset_assert();
      reset_pins(RESET_FABRIC);
      fabric_reset_begins();
    endtask

    task automatic stray_beat(input bit sym);
      set_job = SET_STRAY;
      set_sym = sym;
      set_request = 1'b1;
      wait (!set_request);
    endtask

    // Transfers issued back to back, each address phase in the data phase of the one before.
    task automatic ahb_pipelined(input logic [11:0] addrs[$], input bit writes[$], input logic [31:0] datas[$],
                                 output logic [31:0] rdatas[$], output bit errors[$]);
      sequence_addrs = addrs;
      sequence_writes = writes;
      sequence_datas = datas;
      transfer_job = BUS_SEQUENCE;
      transfer_request = 1'b1;
      wait (!transfer_request);
      rdatas = sequence_rdatas;
      errors = sequence_errors;
    endtask

    task automatic untaken_transfers();
      transfer_job = BUS_UNTAKEN;
      transfer_request = 1'b1;
      wait (!transfer_request);
    endtask

    // The framing decision at a set's first beat, and its samples.
    function automatic void prepare_set();
      set_counted = core_enabled && !core_in_reset;
      set_decided_before = outcomes[0].model.symbols_decided;
      beat_sym = set_sym;
      beat_count = set_beats;
      beat_trail = set_trail;
      if (set_job == SET_SHORT) begin
        beat_sym = 1'b0;
        beat_count = 1;
        beat_trail = 1'b1;
        if (set_counted && symbol_open) set_index++;
        foreach (beat_samples[e]) beat_samples[e] = 8'($urandom);
        return;
      end
      if (set_counted) begin
        if (set_sym) symbol_begin();
        else if (symbol_open) set_index++;
      end
      set_n = set_index;
      stimulus.make_set(set_n, beat_samples);
      if (set_n == boost_set && set_counted && symbol_open) begin
        int value = beat_samples[boost_electrode] +
                    chip(stimulus.true_timing[boost_pen], stimulus.symbol[boost_pen], 0, set_n) * boost_amount;
        beat_samples[boost_electrode] = 8'(value);
      end
    endfunction

    // The set's fate once its beats are on the bus. A set of six beats with an idle cycle after
    // it is kept unless the bench expects no free store half or its index is past 125.
    function automatic void account_set();
      if (stream_watch && set_job == SET_FULL) begin
        longint spacing = last_start - stream_previous;
        if (stream_sets > 0 && (stream_sets == 1 || spacing > stream_widest)) stream_widest = spacing;
        if (stream_sets > 0 && (stream_sets == 1 || spacing < stream_narrowest)) stream_narrowest = spacing;
        stream_previous = last_start;
        stream_sets++;
      end
      if (!(set_counted && symbol_open)) return;
      if (set_job == SET_SHORT) begin
        set_dropped();
        return;
      end
      if (beat_count == 6 && beat_trail && !set_overrun && set_n <= 125) begin
        last_kept_start = last_start;
        if (kept_in_symbol++ == 0) first_kept_start = last_start;
        if (set_n == 125) timing_before_end = outcomes[0].model.sram9(weight_words);
        models_kept_set(set_n, beat_samples);
        if (set_n == 125) begin
          timing_after_end = outcomes[0].model.sram9(weight_words);
          outcomes_at_end = outcomes.size();
          if (outcomes[0].model.symbols_decided != set_decided_before) truth.push_back(truth_open);
          take_at_symbol_end();
          -> symbol_end_event;
        end
      end else begin
        set_dropped();
      end
      note_events();
    endfunction

    task automatic send_set(input bit sym, input int beats = 6, input bit trail = 1'b1, input bit overrun = 1'b0);
      set_job = SET_FULL;
      set_sym = sym;
      set_beats = beats;
      set_trail = trail;
      set_overrun = overrun;
      set_request = 1'b1;
      wait (!set_request);
    endtask

    task automatic send_short();
      set_job = SET_SHORT;
      set_request = 1'b1;
      wait (!set_request);
    endtask

    function automatic bit keep_in_symbol(int kind, int n);
      case (kind)
        KEEP_FIVE: return n <= 3 || n == 125;
        KEEP_ENDS: return n == 0 || n == 125;
        default:   return 1'b1;
      endcase
    endfunction

    // A whole symbol. Kept sets start spacing cycles apart; the others are one-beat sets two
    // cycles apart, which keeps the lanes idle while the set index advances.
    task automatic send_symbol(input int spacing, input int kind = KEEP_ALL, input int first_spacing = 0);
      for (int n = 0; n < 126; n++) begin
        if (keep_in_symbol(kind, n)) begin
          wait_cycle(last_kept_start + ((n == 0 && first_spacing > 0) ? first_spacing : spacing));
          send_set(n == 0);
        end else begin
          wait_cycle(last_start + 2);
          send_short();
        end
      end
    endtask

    // Symbols come from the bench's own generator, seeded by +seed, so that a reseeded $urandom
    // changes only rpt_ready and idle data, never the scene.
    task automatic new_symbols();
      for (int a = 0; a < 4; a++) begin
        scene_state = scene_state * 32'd1103515245 + 32'd12345;
        stimulus.symbol[a] = int'(scene_state[17:16]);
      end
    endtask

    // Starts the next symbol so that the last decided one reports, then waits for the FIFO to drain.
    task automatic flush_reports(input int spacing);
      wait_cycle(last_kept_start + spacing);
      new_symbols();
      send_set(1'b1);
      drain_reports();
    endtask

    task automatic drain_reports(input int limit = 20000);
      longint deadline = clk_cycle + limit;
      int saved = ready_mode;
      if (ready_mode == READY_LOW) ready_mode = READY_RANDOM;
      while (clk_cycle < deadline) begin
        bit any_empty = 1'b0;
        foreach (outcomes[i]) if (outcomes[i].model.reports.size() == 0) any_empty = 1'b1;
        if (any_empty && clk_cycle > deadline - limit + 2000) break;
        @(posedge clk);
      end
      repeat (50) @(posedge clk);
      for (int i = outcomes.size() - 1; i >= 0 && outcomes.size() > 1; i--) begin
        if (outcomes[i].model.reports.size() != 0) begin
          note($sformatf("outcome '%s' ruled out: its reports never came", outcomes[i].label));
          outcomes.delete(i);
        end
      end
      if (outcomes[0].model.reports.size() != 0)
        fail($sformatf("%0d expected reports never came, next: %s", outcomes[0].model.reports.size(),
                       report_text(outcomes[0].model.reports[0])));
      ready_mode = saved;
    endtask

    // PENS AND HOST SETUP
    function automatic void clear_pens();
      for (int a = 0; a < 4; a++) begin
        for (int e = 0; e < 96; e++) stimulus.amplitude[a][e] = 0;
        stimulus.true_timing[a] = 0;
        stimulus.symbol[a] = 0;
      end
    endfunction

    // A pen couples to a few rows (electrodes 0 to 47) and a few columns (48 to 95).
    function automatic void place_pen(int pen, int row, int col, int peak);
      int profile[3] = '{100, 50, 20};
      for (int k = -2; k <= 2; k++) begin
        int value = peak * profile[k < 0 ? -k : k] / 100;
        if (row + k >= 0 && row + k < 48) stimulus.amplitude[pen][row + k] = value;
        if (col + k >= 0 && col + k < 48) stimulus.amplitude[pen][48 + col + k] = value;
      end
    endfunction

    // Ideal host weights: the on-time correlation of each electrode, shifted so the peak fits 6 bits.
    function automatic void derive_weights(int pen, int scale_peak = 0);
      int peak = 0;
      int shift = 0;
      int scale = scale_peak;
      for (int e = 0; e < 96; e++) begin
        int c = 126 * (stimulus.amplitude[pen][e] < 0 ? -stimulus.amplitude[pen][e] : stimulus.amplitude[pen][e]);
        if (c > peak) peak = c;
      end
      if (scale == 0) scale = peak;
      while ((scale >> shift) > 63) shift++;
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

    // Sums and factors of the host's weights, by the formulas of the weight and position unit,
    // factors in the order of the factor words.
    function automatic void host_factors(output longint sums[4][4], output int factors[12]);
      int pairs[12][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 0}, '{1, 2}, '{1, 3},
                           '{2, 0}, '{2, 1}, '{2, 3}, '{3, 0}, '{3, 1}, '{3, 2}};
      foreach (sums[a, b]) begin
        sums[a][b] = 0;
        for (int e = 0; e < 96; e++) sums[a][b] += host_weight[a][e] * host_weight[b][e];
      end
      for (int i = 0; i < 12; i++) begin
        longint self_sum = sums[pairs[i][0]][pairs[i][0]];
        longint value = self_sum == 0 ? 0 : (1024 * sums[pairs[i][0]][pairs[i][1]]) / self_sum;
        factors[i] = value > 4095 ? 4095 : int'(value);
      end
    endfunction

    // Weights and the timing word, without the sums and factors that belong to them.
    task automatic write_host_weights();
      for (int pen = 0; pen < 4; pen++) begin
        for (int e = 0; e < epl; e++) begin
          for (int half = 0; half < 2; half++) begin
            logic [31:0] data = '0;
            for (int j = 0; j < 4; j++) begin
              int lane = 4 * half + j;
              int electrode = lane * epl + e;
              if (lane < lanes && electrode < 96) data[8*j +: 6] = 6'(host_weight[pen][electrode]);
              // At seven lanes the last lane's electrodes 96 and 97 have the sample 0, so a weight
              // there must change no metric, and a weight run must write it back as zero.
              if (lane < lanes && electrode >= 96) data[8*j +: 6] = 6'd63;
            end
            sram_write(2 * (pen * epl + e) + half, data);
          end
        end
      end
      sram_write(weight_words, {8'(stimulus.true_timing[3]), 8'(stimulus.true_timing[2]),
                                8'(stimulus.true_timing[1]), 8'(stimulus.true_timing[0])});
    endtask

    task automatic write_host_factors();
      longint sums[4][4];
      int factors[12];
      int cross_pair[6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
      host_factors(sums, factors);
      for (int a = 0; a < 4; a++) sram_write(weight_words + 4 + a, 32'(sums[a][a]));
      for (int i = 0; i < 6; i++) sram_write(weight_words + 8 + i, 32'(sums[cross_pair[i][0]][cross_pair[i][1]]));
      for (int i = 0; i < 6; i++)
        sram_write(weight_words + 14 + i, {4'h0, 12'(factors[2*i + 1]), 4'h0, 12'(factors[2*i])});
    endtask

    // The host's rule before an enable: weights, timing word, sums and factors.
    task automatic host_setup(input bit readback = 1'b0);
      write_host_weights();
      write_host_factors();
      if (readback) check_sram9("after the host setup");
    endtask

    // RESETS
    // A core reset clears ENABLE in the host's CTRL and sets CORE_RESET, so the core comes
    // back disabled until the host has rewritten SRAM 9 and enabled it again.
    function automatic void core_reset_begins();
      core_in_reset = 1'b1;
      core_enabled = 1'b0;
      symbol_open = 1'b0;
      shadow_ctrl = '0;
      status_expected[CORE_RESET] = 1'b1;
      if (irq_enable_value[CORE_RESET]) expect_irq(2, 8);

      // A held event is lost with the core side of its crossing, but a flip on its way may arrive.
      for (int k = 0; k < 4; k++) begin
        if (held_owed[k] && clk_cycle >= held_due(k)) status_expected[k] = 1'b1;
        else if (held_owed[k]) held_open[k] = 1'b1;
        held_owed[k] = 1'b0;
      end
      foreach (outcomes[i]) begin
        outcomes[i].model.configure(1'b0, '0, '0);
        outcomes[i].model.reports.delete();
        outcomes[i].model.clear_slip_seen();
        outcomes[i].pending = 1'b0;
        outcomes[i].enabled = 1'b0;
      end
      decided_base = outcomes[0].model.symbols_decided;
      lost_base = outcomes[0].model.symbols_lost;
      status_decided_seen = 0;
      status_lost_seen = 0;
      expected_set_drops = 0;
      expected_report_drops = 0;
    endfunction

    // The core leaves reset disabled; the host side raises a request and the core takes it at once.
    task automatic core_reset_ends();
      bit was_enabled = core_enabled;
      core_in_reset = 1'b0;
      raise_requests();
      take_all_now();
      wait_core_ready();
      if (core_enabled && !was_enabled) enable_settles();
    endtask

    // A fabric reset sets CORE_RESET, because the host side cannot see a core reset during its own.
    function automatic void fabric_reset_begins();
      bit could_take;

      // Events not yet in STATUS as the reset falls. One that the core takes after its first
      // three cycles of the reset is held and owed. One taken before that, or still owed from
      // an earlier reset, may be reported after this reset or lost.
      if (events_held) begin
        for (int k = 0; k < 4; k++) begin
          bit pending = (held_owed[k] || held_open[k]) && clk_cycle < held_due(k);
          bit recent = event_last[k] + 12 >= clk_cycle;
          held_owed[k] = recent && event_first[k] > clk_cycle + 3;
          held_open[k] = (recent && !held_owed[k]) || pending;
          if (recent && (!pending || event_last[k] > held_last[k])) held_last[k] = event_last[k];
        end
      end
      fabric_fall_cycle = clk_cycle;

      shadow_ctrl = '0;
      shadow_threshold = '0;
      shadow_wshift = '0;
      irq_enable_value = '0;
      status_expected = '0;
      status_expected[CORE_RESET] = 1'b1;
      status_decided_seen = decided_now();
      status_lost_seen = lost_now();
      expect_irq(1, 0);

      // A pending request is taken whole before the core sees it fall, or never; the reset values
      // are never pushed to the core. In mid-symbol only a disable can be taken at once.
      could_take = !core_enabled || !symbol_open || set_index >= 125;
      for (int i = outcomes.size() - 1; i >= 0; i--) begin
        outcomes[i].reraise = 1'b0;
        if (outcomes[i].pending) begin
          if (could_take || !outcomes[i].hold_ctrl[0]) begin
            outcome taken = copy_outcome(outcomes[i], {outcomes[i].label, "+taken"});
            take_config(taken);
            outcomes.push_back(taken);
          end
          outcomes[i].pending = 1'b0;
          outcomes[i].label = {outcomes[i].label, "+lost"};
        end
      end
    endfunction

    task automatic start_bench();
      outcome first = new;
      first.model = new;
      first.model.stepping_b = stepping_b;
      first.label = "written";
      first.reraise = 1'b1;
      outcomes.push_back(first);
      stimulus = new;
      stimulus.set_seed(seed);
      scene_state = 32'(seed) * 32'd2654435761;
      clear_pens();
      stimulus.noise = 0;
      reset_pins(POWER_ON);
      expect_irq(1, 0);
      status_expected[CORE_RESET] = 1'b1;
      core_reset_ends();
      read_id();

      // The core reset of power-up leaves CORE_RESET set, and the host clears it.
      check_status("after power-up");
      clear_status(5'b10000);
      check_status("after CORE_RESET is cleared");
    endtask

    task automatic read_id();
      logic [31:0] id;
      // The version is 1 in stepping A and 2 in stepping B.
      logic [7:0] version = stepping_b ? 8'h02 : 8'h01;
      read_reg(ADDR_ID, id);
      if (id[31:16] !== 16'h5DD0 || id[15:8] !== version || !(id[7:0] inside {8'd6, 8'd7, 8'd8}))
        fail($sformatf("ID reads %h, where stepping %s wants 5dd0 in bits 31:16 and version %0d",
                       id, stepping_b ? "B" : "A", version));
      lanes = id[7:0];
      if (lanes < 6 || lanes > 8) lanes = 8;
      events_held = (lanes < 8);
      epl = (96 + lanes - 1) / lanes;
      weight_words = 8 * epl;
      pass_slots = 16 * epl;
      slot_surplus = pass_slots - 192;
      spacing_rate = 78_000_000 / (lanes == 6 ? 280_000 : lanes == 7 ? 310_000 : 300_000);
      spacing_relaxed = 230 + slot_surplus;

      // A last set's figure runs from its first beat through its pass, whose last read the lanes
      // latch 10 + 16 x EPL cycles in, and the symbol-end budget of 28 cycles after that. At eight
      // lanes the rate's 260 is the looser bound.
      last_set_limit = (pass_slots + 38 > 260) ? pass_slots + 38 : 260;
      if (lanes != LANES) fail($sformatf("the design has %0d lanes, the model %0d", lanes, LANES));
    endtask

    // END OF RUN
    task automatic check_physics(input int first_symbol, input int last_symbol, input int pen,
                                 input int want_present, input int want_late = -1, input int want_slip = -1);
      int last = (last_symbol < 0 || last_symbol >= truth.size()) ? truth.size() - 1 : last_symbol;
      if (truth.size() == 0) fail("no decided symbol to judge");
      for (int j = first_symbol; j <= last; j++) begin
        int index = 4 * j + pen;
        report_t r;
        if (index >= received.size()) begin
          fail($sformatf("no report for pen %0d of decided symbol %0d", pen, j));
          continue;
        end
        r = received[index];
        if (r.pen != pen) fail($sformatf("report %0d is for pen %0d, expected pen %0d", index, r.pen, pen));
        if (want_present >= 0 && r.present != want_present)
          fail($sformatf("pen %0d symbol %0d present %0d, the scene wants %0d", pen, j, r.present, want_present));
        if (want_present == 1 && r.shift != truth[j].symbol[pen])
          fail($sformatf("pen %0d symbol %0d decoded shift %0d, sent %0d", pen, j, r.shift, truth[j].symbol[pen]));
        if (want_late >= 0 && r.late != want_late)
          fail($sformatf("pen %0d symbol %0d late %0d, the scene wants %0d", pen, j, r.late, want_late));
        if (want_slip >= 0 && r.slip != want_slip)
          fail($sformatf("pen %0d symbol %0d slip %0d, the scene wants %0d", pen, j, r.slip, want_slip));
      end
    endtask

    task automatic finish_run();
      if (compared < reports_wanted)
        fail($sformatf("only %0d reports compared, the run needs %0d", compared, reports_wanted));
      if (compared == 0) fail("no report was compared");
      $display("bench %s: %0d reports compared, %0d symbols started, %0d failures", test_name, compared,
               symbols_started, failures);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d checks failed", failures);
      $finish;
    endtask

    // Waits for set n of the open symbol, or of the next one if the open symbol is already past it.
    task automatic wait_set(input int n);
      int begun = symbols_started;
      if (symbol_open && set_index >= n) while (symbols_started == begun) @(posedge clk);
      while (!(symbol_open && set_index >= n)) @(posedge clk);
    endtask

    // A weight run ends at most 600 cycles after its pass starts; resets wait for that, because
    // a run cut short leaves SRAM 9 partly rewritten.
    task automatic wait_run_done();
      wait_reports_taken();
      wait_cycle(first_kept_start + 700);
    endtask

    task automatic wait_reports_taken(input int limit = 20000);
      longint deadline = clk_cycle + limit;
      while (outcomes[0].model.reports.size() != 0 && clk_cycle < deadline) @(posedge clk);
      if (outcomes[0].model.reports.size() != 0) fail("reports not drained in time");
    endtask

    task automatic send_kept(input bit sym, input int spacing);
      wait_cycle(last_kept_start + spacing);
      send_set(sym);
    endtask

    task automatic send_drops_until(input int last);
      while (set_index < last) begin
        wait_cycle(last_start + 2);
        send_short();
      end
    endtask

    // Continues the open symbol from its current set to a kept set 125.
    task automatic finish_symbol(input int spacing);
      send_drops_until(124);
      send_kept(1'b0, spacing);
      if (set_index != 125) fail($sformatf("the bench lost its set count (%0d)", set_index));
    endtask

    // Kept sets without smp_sym at the given spacing while another thread works.
    task automatic traffic_background(input int spacing);
      while (traffic_run) begin
        while (traffic_run && clk_cycle < last_kept_start + spacing) @(posedge clk);
        if (!traffic_run) break;
        if (symbol_open && set_index >= 120) send_short();
        else send_set(1'b0);
      end
    endtask

    // Reads of the timing word while the decision unit writes it: each byte is the old or the new
    // timing, never anything else, and the last read gives the new word.
    task automatic read_timing_through_end();
      logic [31:0] data;
      logic [31:0] earlier_word = timing_before_end;
      logic [31:0] later_word = timing_after_end;
      longint deadline = clk_cycle + 600;
      int reads = 0;
      if (outcomes_at_end != 1) begin
        note("timing word reads skipped while outcomes are open");
        return;
      end
      while (clk_cycle < deadline) begin
        sram_read(weight_words, data);
        reads++;
        for (int j = 0; j < 4; j++) begin
          if (data[8*j +: 8] !== earlier_word[8*j +: 8] && data[8*j +: 8] !== later_word[8*j +: 8])
            fail($sformatf("timing word read %h during the symbol end, old %h new %h", data, earlier_word, later_word));
        end
      end
      if (data !== later_word) fail($sformatf("timing word %h after the symbol end, expected %h", data, later_word));
    endtask

    // Only the figures are returned. PERF_DECISION bit 31 is SLIP_SEEN in stepping B and 0
    // in stepping A; no read may meet a symbol end.
    task automatic read_perf(output logic [31:0] set_cycles, output logic [31:0] decision_cycles);
      logic [31:0] data;
      read_reg(ADDR_PERF_SET, set_cycles);
      if (set_cycles[31:16] !== 16'h0) fail($sformatf("PERF_SET reads %h, bits 31:16 set", set_cycles));
      read_decision(data);
      decision_cycles = {16'h0, data[15:0]};
    endtask

    task automatic read_decision(output logic [31:0] data, input string where = "");
      read_reg(ADDR_PERF_DECISION, data);
      if (data[30:16] !== 15'h0) fail($sformatf("PERF_DECISION reads %h, bits 30:16 set %s", data, where));
      match_slip_seen(data[SLIP_SEEN], where);
    endtask

    // Starts a set with its first beat in the given cycle, which must be at least two cycles off.
    // A simulator may schedule the driver a cycle later; the lag must then stay the same, so
    // that spacings hold.
    task automatic start_set_at(input longint cycle, input bit sym = 1'b0);
      if (clk_cycle > cycle - 2) fail($sformatf("bench: set wanted in cycle %0d, now %0d", cycle, clk_cycle));
      wait_cycle(cycle - 2);
      send_set(sym);
      if (start_lag < 0) start_lag = int'(last_start - cycle);
      if (last_start != cycle + start_lag)
        fail($sformatf("bench: set started in cycle %0d, wanted %0d", last_start, cycle + start_lag));
    endtask

    // PERFORMANCE FIGURES
    // Sets 0 to 124 of a symbol. A set alone in the lanes gives one figure whatever its start
    // cycle. Starts step through the powers of two, so that each low bit of the start cycle
    // takes both values in each store half. A set that comes while the first half is still
    // being read lands in the second half, and its pass follows the pass before with no gap,
    // so its figure is the lone figure plus 192 less the spacing.
    task automatic perf_sets(input int spacing, output logic [31:0] alone, output longint last_start_124);
      logic [31:0] figure;
      longint base;
      int offset;
      alone = '0;
      start_set_at(clk_cycle + 20, 1'b1);
      wait_run_done();

      // first store half
      base = last_start + 1024;
      for (int i = 0; i < 9; i++) begin
        offset = (i == 0) ? 0 : 1 << (i - 1);
        write_reg(ADDR_PERF_SET, 32'h0);
        start_set_at(base + 512 * i + offset);
        wait_cycle(last_start + 300);
        read_reg(ADDR_PERF_SET, figure);
        if (i == 0) alone = figure;
        else if (figure !== alone)
          fail($sformatf("PERF_SET %0d for a lone set started %0d cycles later than one that gave %0d",
                         figure, 512 * i + offset, alone));
      end
      // six beats, the commit cycle and the pass's slots, with a few register stages around them
      if (alone < pass_slots + 6 || alone > pass_slots + 18)
        fail($sformatf("PERF_SET %0d for a lone set, outside %0d to %0d", alone, pass_slots + 6, pass_slots + 18));
      note($sformatf("lone set: PERF_SET %0d", alone));

      // second store half
      base = last_start + 1024;
      for (int i = 0; i < 9; i++) begin
        longint first_start;
        offset = (i == 0) ? 0 : 1 << (i - 1);
        write_reg(ADDR_PERF_SET, 32'h0);
        start_set_at(base + 1024 * i + offset - spacing);
        first_start = last_start;
        start_set_at(base + 1024 * i + offset);
        wait_cycle(last_start + 450);
        read_reg(ADDR_PERF_SET, figure);
        if (figure !== alone + pass_slots - (last_start - first_start))
          fail($sformatf("PERF_SET %0d for a set %0d cycles after another, expected %0d",
                         figure, last_start - first_start, alone + pass_slots - (last_start - first_start)));
      end
      send_drops_until(123);
      wait_cycle(last_start + 100);
      write_reg(ADDR_PERF_SET, 32'h0);
      write_reg(ADDR_PERF_DECISION, 32'h0);
      start_set_at(clk_cycle + 20);
      last_start_124 = last_start;
    endtask

    // WORKLOAD
    // Four pens at exactly 260-cycle spacing, two of them overlapping.
    task automatic test_workload();
      logic [31:0] set_cycles;
      logic [31:0] decision_cycles;
      longint weakest;
      reports_wanted = 16;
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
      host_setup();
      enable_decoder(32'(weakest / 4), host_wshift);
      for (int s = 0; s < 4; s++) begin
        new_symbols();
        if (s == 1) begin
          fork
            send_symbol(260);
            begin
              wait_set(30);
              check_sram9("workload, after the first weight run");
            end
          join
        end else begin
          send_symbol(260);
        end
      end
      flush_reports(260);
      for (int a = 0; a < 4; a++) check_physics(0, -1, a, 1, 0, 0);
      check_counters("workload end");
      check_status("workload end");
      read_perf(set_cycles, decision_cycles);
      $display("FIGURE set_cycles %0d", set_cycles);
      $display("FIGURE decision_cycles %0d", decision_cycles);
      if (set_cycles > 260 || set_cycles < 198) fail($sformatf("PERF_SET %0d outside 198 to 260", set_cycles));
      if (decision_cycles > 28 || decision_cycles < 8)
        fail($sformatf("PERF_DECISION %0d outside 8 to 28", decision_cycles));
    endtask

    // SUSTAINED WORKLOAD
    // The workload's scene at the sample rate's spacing over four symbols and the first set of a
    // fifth, with every symbol's first set that spacing after the last set of the one before, so
    // that its pass is held for the symbol end. PERF_SET is read and cleared twice at every symbol
    // end: after the figure of set 124, and after that of the last set, which runs to the last
    // timing write. The largest of the first reads and of a read after the stream is the figure of
    // every set but the last ones.
    task automatic test_sustained();
      logic [31:0] data;
      logic [31:0] decision_cycles;
      int spacing = (spacing_wanted > 0) ? spacing_wanted : spacing_rate;
      int symbols = 4;
      int begun = symbols_started;
      int pass_figure = 0;
      int dropped;
      longint weakest;
      reports_wanted = 4 * symbols;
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
      host_setup();
      enable_decoder(32'(weakest / 4), host_wshift);
      write_reg(ADDR_PERF_SET, 32'h0);
      write_reg(ADDR_PERF_DECISION, 32'h0);
      write_reg(ADDR_DROPS, 32'h0);
      note($sformatf("sustained workload at %0d-cycle spacing", spacing));

      stream_sets = 0;
      stream_watch = 1'b1;
      fork
        begin
          longint next = clk_cycle + 20;
          for (int s = 0; s < symbols; s++) begin
            new_symbols();
            for (int n = 0; n < 126; n++) begin
              start_set_at(next, n == 0);
              next = last_start + spacing;
            end
          end
          new_symbols();
          start_set_at(next, 1'b1);
          stream_watch = 1'b0;
        end
        for (int s = 0; s < symbols; s++) begin
          longint end_start;
          @(symbol_end_event);
          end_start = last_start;

          // sets up to 124
          wait_cycle(end_start + 40);
          read_reg(ADDR_PERF_SET, data);
          if (data[15:0] == 0) fail($sformatf("PERF_SET holds no figure at the end of symbol %0d", s));
          if (int'(data[15:0]) > pass_figure) pass_figure = int'(data[15:0]);
          write_reg(ADDR_PERF_SET, 32'h0);

          // the last set
          wait_cycle(end_start + last_set_limit + 6);
          read_reg(ADDR_PERF_SET, data);
          note($sformatf("symbol %0d: PERF_SET %0d for its last set", s, data));
          if (data < 200 + slot_surplus || data > last_set_limit)
            fail($sformatf("PERF_SET %0d for the last set of symbol %0d, outside %0d to %0d", data, s,
                           200 + slot_surplus, last_set_limit));
          write_reg(ADDR_PERF_SET, 32'h0);
          if (clk_cycle >= end_start + spacing + 13 + pass_slots)
            fail("bench: PERF_SET cleared after the next symbol's first set could have ended its pass");

          if (s == 0) begin
            while (symbols_started < begun + 2) @(posedge clk);
            wait_set(30);
            check_sram9("sustained workload, after the first weight run");
          end
        end
      join
      drain_reports();

      read_reg(ADDR_PERF_SET, data);
      if (int'(data[15:0]) > pass_figure) pass_figure = int'(data[15:0]);
      read_reg(ADDR_DROPS, data);
      dropped = int'(data[15:0]);
      read_decision(decision_cycles, "after the sustained workload");
      decision_cycles[31:16] = '0;
      for (int a = 0; a < 4; a++) check_physics(0, -1, a, 1, 0, 0);
      check_counters("sustained workload end");
      check_status("sustained workload end");

      $display("FIGURE set_spacing %0d", stream_widest);
      $display("FIGURE sustained_sets %0d", stream_sets);
      $display("FIGURE dropped_sets %0d", dropped);
      $display("FIGURE pass_cycles %0d", pass_figure);
      $display("FIGURE decision_cycles %0d", decision_cycles);
      if (stream_narrowest != spacing || stream_widest != spacing)
        fail($sformatf("bench: first beats came %0d to %0d cycles apart, where the run wants %0d",
                       stream_narrowest, stream_widest, spacing));
      if (stream_widest > spacing_rate)
        fail($sformatf("set_spacing %0d, where the goal is at most %0d", stream_widest, spacing_rate));
      if (stream_sets < 3 * 126) fail($sformatf("sustained_sets %0d, where the goal is at least 378", stream_sets));
      if (dropped != 0) fail($sformatf("dropped_sets %0d, where the goal is 0", dropped));
      if (pass_figure > spacing_rate)
        fail($sformatf("pass_cycles %0d, where the goal is at most %0d", pass_figure, spacing_rate));
      if (spacing < spacing_rate && pass_figure > spacing)
        fail($sformatf("pass_cycles %0d at %0d-cycle spacing, where the goal is at most the spacing", pass_figure, spacing));
      if (decision_cycles > 28 || decision_cycles < 8)
        fail($sformatf("decision_cycles %0d, where the goal is 8 to 28", decision_cycles));
    endtask

    // CROSSTALK
    // Pens 20 dB apart: pen 1 on exactly the electrodes of pen 0 and one sample later, pen 3 one
    // electrode off pen 2 and one sample earlier. Each weak pen sends its strong pen's symbol, so
    // its hypotheses sit next to the strong pen's.
    task automatic test_crosstalk();
      reports_wanted = 12;
      stimulus.noise = 1;
      place_pen(0, 10, 10, 100);
      place_pen(1, 10, 10, 10);
      place_pen(2, 34, 34, 100);
      place_pen(3, 35, 35, 10);
      stimulus.true_timing = '{20, 21, 70, 69};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'(expected_scaled(1) / 4), host_wshift);
      for (int s = 0; s < 3; s++) begin
        new_symbols();
        stimulus.symbol[1] = stimulus.symbol[0];
        stimulus.symbol[3] = stimulus.symbol[2];
        send_symbol(spacing_relaxed);
      end
      flush_reports(spacing_relaxed);
      for (int a = 0; a < 4; a++) check_physics(0, -1, a, 1, -1, (a % 2 == 0 || strict) ? 0 : -1);
      check_counters("crosstalk end");
    endtask

    // TRACKING
    // Pen 0 drifts one sample later each symbol and pen 1 one sample earlier. Pen 2 is lifted for
    // one symbol. Pen 3 sits still. The timings keep every pair of pens at least six samples
    // apart in code position whatever their shifts. With +strict, pen 3 is 30 dB below pen 0,
    // starts from host weights on pen 0's scale and has a hypothesis on pen 1's true position
    // in some symbols; it then takes pen 1's weights and pen 1 is lost.
    task automatic test_tracking();
      int saved[96];
      logic [31:0] word;
      reports_wanted = 16;
      stimulus.noise = 0;
      place_pen(0, 6, 10, 95);
      place_pen(1, 26, 40, 60);
      place_pen(2, 42, 25, 50);
      place_pen(3, 16, 2, strict ? 3 : 40);
      stimulus.true_timing = '{30, 12, 18, 24};
      if (strict) stimulus.true_timing = '{30, 80, 50, 110};
      for (int a = 0; a < 3; a++) derive_weights(a);
      derive_weights(3, strict ? 126 * 95 : 0);
      host_setup();
      enable_decoder(32'd50000, host_wshift);
      for (int e = 0; e < 96; e++) saved[e] = stimulus.amplitude[2][e];
      for (int s = 0; s < (strict ? 5 : 4); s++) begin
        new_symbols();
        if (s >= 1) begin
          stimulus.true_timing[0] = (stimulus.true_timing[0] + 1) % 126;
          stimulus.true_timing[1] = (stimulus.true_timing[1] + 125) % 126;
        end
        for (int e = 0; e < 96; e++) stimulus.amplitude[2][e] = (s == 1) ? 0 : saved[e];
        if (s == 2) begin
          fork
            send_symbol(spacing_relaxed);
            begin
              wait_set(20);
              sram_read(weight_words, word);
              if (word[23:16] !== 8'(stimulus.true_timing[2]))
                fail($sformatf("lifted pen 2 moved its timing to %0d", word[23:16]));
            end
          join
        end else begin
          send_symbol(spacing_relaxed);
        end
      end
      flush_reports(spacing_relaxed);
      check_physics(0, 0, 0, 1, 0, 0);
      check_physics(1, -1, 0, 1, 1, 1);
      check_physics(0, 0, 1, 1, 0, 0);
      check_physics(1, -1, 1, 1, 0, 2);
      check_physics(0, 0, 2, 1, 0, 0);
      check_physics(1, 1, 2, 0, -1, 0);
      check_physics(2, 2, 2, -1, -1, 0);
      check_physics(3, -1, 2, 1, 0, 0);
      if (strict) check_physics(2, -1, 3, 1);
      else check_physics(0, -1, 3, 1, 0, 0);
      sram_read(weight_words, word);
      for (int a = 0; a < 4; a++) begin
        if (word[8*a +: 8] !== 8'(stimulus.true_timing[a]))
          fail($sformatf("pen %0d tracked timing %0d, sent at %0d", a, word[8*a +: 8], stimulus.true_timing[a]));
      end
      check_counters("tracking end");
    endtask

    // ACQUISITION
    // Pen 3 is 30 dB below pen 0 and starts from host weights on pen 0's scale, so its first
    // weights come out nearly empty; the weight rule must find it within three symbols.
    task automatic test_acquisition();
      reports_wanted = 16;
      stimulus.noise = 0;
      place_pen(0, 6, 10, 95);
      place_pen(1, 26, 40, 50);
      place_pen(2, 42, 25, 40);
      place_pen(3, 16, 2, 3);
      stimulus.true_timing = '{10, 17, 24, 31};
      for (int a = 0; a < 3; a++) derive_weights(a);
      derive_weights(3, 126 * 95);
      host_setup();
      enable_decoder(32'd50000, host_wshift);
      for (int s = 0; s < 4; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed);
      end
      flush_reports(spacing_relaxed);
      for (int a = 0; a < 3; a++) check_physics(0, -1, a, 1, 0, 0);
      check_physics(2, -1, 3, 1, 0, 0);
      check_counters("acquisition end");
    endtask

    // EDGES
    // Pen 0 is strongest at the first electrode of every lane. Pen 1's peak correlation alternates
    // between 2047 and 2048, where its weight shift changes, and pen 3 is a little weaker in
    // scaled units and shares an electrode with it. Pen 2 stays below the threshold.
    task automatic test_edges();
      reports_wanted = 16;
      stimulus.noise = 0;
      for (int e = 0; e < 96; e++) begin
        int place = e % epl;
        stimulus.amplitude[0][e] = place == 0 ? 60 : (place == 1 || place == epl - 1) ? 25 : 0;
      end
      stimulus.amplitude[1][19] = 8;
      stimulus.amplitude[1][20] = 16;
      stimulus.amplitude[1][21] = 8;
      for (int e = 21; e <= 23; e++) stimulus.amplitude[3][e] = 11;
      stimulus.amplitude[2][40] = 2;
      stimulus.amplitude[2][41] = 2;
      stimulus.amplitude[2][88] = 2;
      stimulus.true_timing = '{10, 17, 24, 31};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'd1000000, host_wshift);
      boost_pen = 1;
      boost_electrode = 20;
      boost_set = 10;
      for (int s = 0; s < 4; s++) begin
        new_symbols();
        boost_amount = (s % 2 == 0) ? 31 : 32;
        if (s == 2) begin
          fork
            send_symbol(spacing_relaxed);
            begin
              wait_set(30);
              check_sram9("edges, after a weight run");
            end
          join
        end else begin
          send_symbol(spacing_relaxed);
        end
      end
      flush_reports(spacing_relaxed);
      check_physics(0, -1, 0, 1, 0, 0);
      check_physics(0, -1, 1, 1, 0, 0);
      check_physics(0, -1, 2, 0, -1, 0);
      check_physics(0, -1, 3, 1, 0, 0);
      for (int j = 0; j < truth.size() && 4 * j + 3 < received.size(); j++) begin
        longint scaled1 = longint'($signed(received[4*j + 1].metric)) << received[4*j + 1].weight_shift;
        longint scaled3 = longint'($signed(received[4*j + 3].metric)) << received[4*j + 3].weight_shift;
        if (scaled1 <= scaled3)
          fail($sformatf("symbol %0d: pen 1 scaled metric %0d not above pen 3's %0d", j, scaled1, scaled3));
      end
      check_counters("edges end");
    endtask

    // FIFO
    // One pen alone, then two pairs of equal pens, with the FIFO held full past 16 reports.
    task automatic test_fifo();
      reports_wanted = 28;
      stimulus.noise = 0;
      place_pen(0, 20, 20, 50);
      stimulus.true_timing = '{10, 0, 0, 0};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'd20000, host_wshift);
      write_reg(ADDR_IRQ_ENABLE, 32'h4);

      // one pen alone, disabled after the third symbol's end, whose reports are then discarded
      for (int s = 0; s < 3; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end
      wait_reports_taken();
      disable_decoder();
      check_counters("after the disable");

      // equal pens: 0 and 1 identical, 2 and 3 alike on their own electrodes
      clear_pens();
      place_pen(0, 20, 20, 50);
      place_pen(1, 20, 20, 50);
      place_pen(2, 40, 40, 45);
      place_pen(3, 4, 4, 45);
      stimulus.true_timing = '{10, 10, 60, 60};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'd20000, host_wshift);
      for (int s = 0; s < 6; s++) begin
        new_symbols();
        stimulus.symbol[1] = stimulus.symbol[0];
        stimulus.symbol[3] = stimulus.symbol[2];
        if (s == 1) begin
          wait_reports_taken();
          ready_mode = READY_LOW;
          send_symbol(spacing_relaxed, KEEP_FIVE);
        end else if (s == 5) begin
          // The fifth symbol's reports find the FIFO full.
          send_symbol(spacing_relaxed, KEEP_FIVE);
          repeat (300) @(posedge clk);
          if (rpt_valid !== 1'b1) fail("rpt_valid low with a full FIFO");
          foreach (outcomes[i]) begin
            if (outcomes[i].model.reports.size() != 20)
              fail($sformatf("expected 20 reports queued, the model has %0d", outcomes[i].model.reports.size()));
            while (outcomes[i].model.reports.size() > 16) void'(outcomes[i].model.reports.pop_back());
          end
          expected_report_drops += 4;
          status_expected[REPORT_DROPPED] = 1'b1;
          check_reg(ADDR_DROPS, {16'd4, 16'(expected_set_drops)}, '1, "with the FIFO full");
          check_status("with the FIFO full");
          ready_mode = READY_RANDOM;
          wait_reports_taken();
        end else begin
          send_symbol(spacing_relaxed, KEEP_FIVE);
        end
      end

      // Reports dropped at every phase of hclk against clk. Each symbol comes one core cycle
      // later than the spacing, and 13 core cycles last 8 fabric cycles within 0.01 ns, so
      // fourteen symbols of drops meet every phase.
      wait_reports_taken();
      ready_mode = READY_LOW;
      for (int s = 0; s < 18; s++) begin
        int dropped = 0;
        new_symbols();
        stimulus.symbol[1] = stimulus.symbol[0];
        stimulus.symbol[3] = stimulus.symbol[2];
        if (outcomes[0].model.reports.size() >= 16) clear_status(5'b00100);
        send_symbol(spacing_relaxed, KEEP_FIVE, spacing_relaxed + 1);
        repeat (300) @(posedge clk);
        foreach (outcomes[i]) begin
          dropped = outcomes[i].model.reports.size() - 16;
          while (outcomes[i].model.reports.size() > 16) void'(outcomes[i].model.reports.pop_back());
        end
        if (dropped > 0) begin
          expected_report_drops += dropped;
          status_expected[REPORT_DROPPED] = 1'b1;
          check_counters($sformatf("reports dropped by symbol %0d of the phase steps", s));
          check_status($sformatf("reports dropped by symbol %0d of the phase steps", s));
        end
      end
      ready_mode = READY_RANDOM;
      wait_reports_taken();

      flush_reports(spacing_relaxed);
      clear_status(4'b0100);
      expect_irq(1, 2);
      repeat (10) @(posedge hclk);
      check_counters("fifo end");
    endtask

    // FRAMING
    task automatic test_framing();
      reports_wanted = 16;
      stimulus.noise = 2;
      place_pen(0, 8, 12, 60);
      place_pen(1, 22, 30, 50);
      place_pen(2, 40, 3, 40);
      place_pen(3, 30, 44, 30);
      stimulus.true_timing = '{3, 44, 90, 120};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'd100000, host_wshift);

      // before the first smp_sym: sets, a stray beat and smp_sym without smp_first, none counted
      send_kept(1'b0, spacing_relaxed);
      stray_beat(1'b1);
      send_kept(1'b0, spacing_relaxed);
      check_counters("before the first symbol");
      check_status("before the first symbol");

      // symbol A: short, long, early and overrun sets among kept ones
      new_symbols();
      send_kept(1'b1, spacing_relaxed);
      for (int n = 1; n <= 3; n++) send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_kept_start + spacing_relaxed);
      send_set(1'b0, 5);
      wait_cycle(last_start + 20);
      send_set(1'b0, 7);
      wait_cycle(last_start + 20);
      send_set(1'b0, 3, 1'b0);
      send_set(1'b0);
      if (set_index != 7) fail("set count after the early first beat");
      send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_start + 8);
      send_set(1'b0);
      wait_cycle(last_start + 8);
      send_set(1'b0, 6, 1'b1, 1'b1);
      wait_cycle(last_start + 100);
      stray_beat(1'b0);
      wait_cycle(last_start + 460);
      send_drops_until(124);
      wait_cycle(last_start + 460);
      send_set(1'b0);

      // symbol B: its first set is dropped
      new_symbols();
      wait_cycle(last_kept_start + spacing_relaxed);
      send_set(1'b1, 5);
      for (int n = 1; n <= 3; n++) send_kept(1'b0, spacing_relaxed);
      check_counters("symbol B");
      check_status("symbol B");
      finish_symbol(spacing_relaxed);

      // symbol C: its last set is dropped
      new_symbols();
      for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
      send_drops_until(124);
      wait_cycle(last_start + spacing_relaxed);
      send_set(1'b0, 4);
      check_counters("symbol C, lost at its dropped set 125");
      check_status("symbol C, lost at its dropped set 125");

      // symbol D: set 125 is its first kept set
      new_symbols();
      wait_cycle(last_start + spacing_relaxed);
      send_set(1'b1, 2);
      send_drops_until(124);
      send_kept(1'b0, spacing_relaxed);

      // symbol E: a new smp_sym before set 125
      new_symbols();
      for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
      send_drops_until(59);

      // symbol G: starts there, and a set after its set 125 is dropped
      new_symbols();
      send_kept(1'b1, spacing_relaxed);
      check_counters("symbol G");
      check_status("symbol G");
      for (int n = 1; n <= 3; n++) send_kept(1'b0, spacing_relaxed);
      finish_symbol(spacing_relaxed);
      send_kept(1'b0, spacing_relaxed);

      // symbol H: only its first and last sets are kept
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_ENDS);

      // symbol I: only sets 124 and 125 are kept, so its decision waits for the factors of the
      // weight run that its set 124 carries for symbol H
      new_symbols();
      wait_cycle(last_kept_start + spacing_relaxed);
      send_set(1'b1, 2);
      send_drops_until(123);
      send_kept(1'b0, spacing_relaxed);
      send_kept(1'b0, spacing_relaxed);
      if (set_index != 125) fail($sformatf("the bench lost its set count (%0d)", set_index));

      // symbol J: starts during the decision of symbol I with a dropped set and is lost at the
      // start of symbol K, before its first kept set, so the reports of symbol I are discarded
      new_symbols();
      wait_cycle(last_kept_start + 20);
      send_set(1'b1, 2);

      // symbol K: its first set waits for the decision of symbol I, and it has no weight run
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_ENDS, 40);
      flush_reports(spacing_relaxed);
      if (decided_now() != 6 || lost_now() != 4)
        fail($sformatf("the model decided %0d and lost %0d symbols, the run expects 6 and 4", decided_now(), lost_now()));
      check_counters("framing end");
      check_status("framing end");
    endtask

    // HOST INTERFACE
    task automatic test_host();
      logic [31:0] data;
      logic [31:0] set_cycles;
      logic [31:0] decision_cycles;
      logic [11:0] addrs[$];
      bit writes[$];
      logic [31:0] datas[$];
      logic [31:0] rdatas[$];
      bit errors[$];
      bit error;
      int waits;
      bit aborted;
      logic [31:0] last_figure;
      logic [31:0] decision_figure;
      logic [31:0] alone_figure;
      longint end_cycle;
      longint start_124;
      logic [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h3FC, 12'h800, 12'hFFC};
      reports_wanted = 16;
      stimulus.noise = 2;
      place_pen(0, 5, 40, 60);
      place_pen(1, 18, 22, 50);
      place_pen(2, 30, 10, 40);
      place_pen(3, 44, 30, 35);
      stimulus.true_timing = '{64, 1, 125, 33};
      for (int a = 0; a < 4; a++) derive_weights(a);

      // reset values and unmapped addresses
      check_reg(ADDR_CTRL, 32'h0, '1, "after reset");
      check_reg(ADDR_THRESHOLD, 32'h0, '1, "after reset");
      check_reg(ADDR_WSHIFT, 32'h0, '1, "after reset");
      check_reg(ADDR_STATUS, 32'h100, '1, "after reset");
      check_reg(ADDR_IRQ_ENABLE, 32'h0, '1, "after reset");
      check_reg(ADDR_PERF_SET, 32'h0, '1, "after reset");
      check_reg(ADDR_PERF_DECISION, 32'h0, '1, "after reset");
      check_reg(ADDR_SYMBOLS, 32'h0, '1, "after reset");
      check_reg(ADDR_DROPS, 32'h0, '1, "after reset");
      foreach (unmapped[i]) check_reg(unmapped[i], 32'h0, '1, "unmapped");
      write_reg(12'h018, 32'hFFFF_FFFF);
      write_reg(12'h800, 32'hFFFF_FFFF);
      write_reg(ADDR_ID, 32'h0);
      write_reg(ADDR_SYMBOLS, 32'hFFFF_FFFF);
      check_reg(12'h018, 32'h0, '1, "after a write to an unmapped address");
      check_reg(12'h800, 32'h0, '1, "after a write to an unmapped address");
      check_reg(ADDR_SYMBOLS, 32'h0, '1, "after a write to a read-only register");
      read_id();

      // configuration written back to back while the core is idle
      addrs = '{ADDR_THRESHOLD, ADDR_WSHIFT, ADDR_THRESHOLD, ADDR_WSHIFT, ADDR_IRQ_ENABLE, ADDR_STATUS};
      writes = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
      datas = '{32'hA5C3_5A3C, 32'hFFFF_FFFF, 32'h1234_5678, 32'h0000_BEEF, 32'hF, 32'h0};
      ahb_pipelined(addrs, writes, datas, rdatas, errors);
      foreach (errors[i]) if (errors[i]) fail($sformatf("pipelined transfer %0d got ERROR", i));
      for (int i = 0; i < 5; i++) after_write(addrs[i], datas[i], 4'hF);
      if (rdatas.size() == 6 && rdatas[5][CONFIG_PENDING] !== 1'b1)
        fail("CONFIG_PENDING low right after configuration writes");
      expect_irq(1, 2);
      take_all_now();
      wait_config_taken();
      check_reg(ADDR_THRESHOLD, 32'h1234_5678);
      check_reg(ADDR_WSHIFT, 32'h0000_BEEF, 32'hFFFF);
      check_reg(ADDR_IRQ_ENABLE, 32'hF, 32'hF);

      // byte and halfword transfers
      access(ADDR_THRESHOLD + 12'd2, 1'b1, 3'd0, 32'h007E_0000, data, error, 0);
      access(ADDR_THRESHOLD, 1'b1, 3'd1, 32'h0000_ABCD, data, error, 0);
      check_reg(ADDR_THRESHOLD, 32'h127E_ABCD);
      access(ADDR_THRESHOLD + 12'd2, 1'b1, 3'd1, 32'h9876_0000, data, error, 0);
      access(ADDR_THRESHOLD + 12'd1, 1'b0, 3'd0, 32'h0, data, error, 0);
      if (data[15:8] !== 8'hAB) fail($sformatf("byte read of THRESHOLD lane 1 gives %h", data));
      access(ADDR_THRESHOLD + 12'd2, 1'b0, 3'd1, 32'h0, data, error, 0);
      if (data[31:16] !== 16'h9876) fail($sformatf("halfword read of THRESHOLD lanes 2 and 3 gives %h", data));
      access(ADDR_THRESHOLD, 1'b1, 3'd3, 32'h1357_9BDF, data, error, 0);
      check_reg(ADDR_THRESHOLD, 32'h1357_9BDF, '1, "after a transfer wider than a word");
      for (int j = 0; j < 4; j++)
        access(ADDR_THRESHOLD + 12'(j), 1'b1, 3'd0, 32'(8'h11 * (j + 1)) << (8 * j), data, error, 0);
      check_reg(ADDR_THRESHOLD, 32'h4433_2211, '1, "after a byte write to each lane");
      for (int j = 0; j < 4; j++) begin
        access(ADDR_THRESHOLD + 12'(j), 1'b0, 3'd0, 32'h0, data, error, 0);
        if (data[8*j +: 8] !== 8'(8'h11 * (j + 1))) fail($sformatf("byte read of THRESHOLD lane %0d gives %h", j, data));
      end
      access(ADDR_IRQ_ENABLE, 1'b1, 3'd0, 32'h0000_0000, data, error, 0);
      take_all_now();
      wait_config_taken();
      check_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hF);

      // hready low from another slave, then IDLE and BUSY transfers: none of them is taken
      untaken_transfers();
      check_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hF, "after transfers that must not be taken");

      // free SRAM 9 words
      sram_write(weight_words + 20, 32'h1122_3344);
      sram_write(weight_words + 21, 32'hCAFE_F00D);
      access(ADDR_SRAM + 12'((weight_words + 21) * 4 + 1), 1'b1, 3'd0, 32'h0000_AB00, data, error, 0);
      access(ADDR_SRAM + 12'((weight_words + 21) * 4 + 2), 1'b1, 3'd1, 32'h1234_0000, data, error, 0);
      sram_check(weight_words + 20, "free word");
      sram_check(weight_words + 21, "byte and halfword writes");
      access(ADDR_SRAM + 12'((weight_words + 21) * 4 + 3), 1'b0, 3'd0, 32'h0, data, error, 0);
      if (data[31:24] !== 8'h12) fail($sformatf("byte read of SRAM 9 lane 3 gives %h", data));
      sram_write(weight_words + 24, 32'h0);
      for (int j = 0; j < 4; j++)
        access(ADDR_SRAM + 12'((weight_words + 24) * 4 + j), 1'b1, 3'd0, 32'(8'hA1 + j) << (8 * j), data, error, 0);
      sram_check(weight_words + 24, "byte writes to each lane");
      access(ADDR_SRAM + 12'((weight_words + 26) * 4), 1'b1, 3'd1, 32'h0000_B00C, data, error, 0);
      access(ADDR_SRAM + 12'((weight_words + 26) * 4 + 2), 1'b1, 3'd1, 32'h5A7E_0000, data, error, 0);
      sram_check(weight_words + 26, "halfword writes to each half");
      addrs = '{ADDR_SRAM + 12'((weight_words + 22) * 4), ADDR_SRAM + 12'((weight_words + 22) * 4),
                ADDR_SRAM + 12'((weight_words + 23) * 4), ADDR_SRAM + 12'((weight_words + 23) * 4),
                ADDR_SRAM + 12'((weight_words + 22) * 4)};
      writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
      datas = '{32'h5555_AAAA, 32'h0, 32'h0F0F_0F0F, 32'h0, 32'h0};
      ahb_pipelined(addrs, writes, datas, rdatas, errors);
      foreach (errors[i]) if (errors[i]) fail($sformatf("pipelined SRAM 9 transfer %0d got ERROR", i));
      after_write(addrs[0], datas[0], 4'hF);
      after_write(addrs[2], datas[2], 4'hF);
      if (rdatas.size() == 5 && (rdatas[1] !== 32'h5555_AAAA || rdatas[3] !== 32'h0F0F_0F0F || rdatas[4] !== 32'h5555_AAAA))
        fail($sformatf("back-to-back SRAM 9 reads gave %h %h %h", rdatas[1], rdatas[3], rdatas[4]));

      // setup, with bit 7 of pen 3's timing byte set, which the core ignores; then the write
      // protection while enabled
      host_setup(1'b1);
      sram_write(weight_words, outcomes[0].model.sram9(weight_words) | 32'h8000_0000);
      enable_decoder(32'd100000, host_wshift);
      sram_write(0, 32'hFFFF_FFFF, 1);
      sram_write(weight_words, 32'h0, 1);
      sram_write(weight_words + 19, 32'h0, 1);
      sram_write(weight_words + 20, 32'hA0A0_A0A0);
      sram_check(0, "after a refused write");
      sram_check(weight_words, "after a refused write");
      sram_check(weight_words + 19, "after a refused write");
      sram_check(weight_words + 20, "free word while enabled");
      write_reg(ADDR_IRQ_ENABLE, 32'h8);

      // symbol 1: timing word reads through the symbol end
      new_symbols();
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE);
        begin
          @(symbol_end_event);
          read_timing_through_end();
        end
      join

      // symbol 2: three threshold writes while a request is pending, and a host write that
      // must wait out the symbol end
      new_symbols();
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE);
        begin
          wait_set(2);
          write_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
          read_status(data);
          if (data[CONFIG_PENDING] !== 1'b1) fail("CONFIG_PENDING low while a request waits for the symbol end");
          write_reg(ADDR_THRESHOLD, 32'd7);
          write_reg(ADDR_THRESHOLD, 32'd1);
          check_reg(ADDR_THRESHOLD, 32'd1);
          @(symbol_end_event);
          repeat (120) @(posedge clk);
          ahb(ADDR_SRAM + 12'((weight_words + 25) * 4), 1'b1, 3'd2, 32'h600D_F00D, data, error, waits, aborted);
          if (error || aborted) fail("host write during the symbol end failed");
          else after_write(ADDR_SRAM + 12'((weight_words + 25) * 4), 32'h600D_F00D, 4'hF);
          sram_check(weight_words + 25, "written during the symbol end");
        end
      join

      // symbol 3: counters cleared, the interrupt cleared, timing reads again
      new_symbols();
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE);
        begin
          wait_set(1);
          access(ADDR_DROPS + 12'd2, 1'b1, 3'd1, 32'h0, data, error, 0);
          check_counters("report drops cleared");
          access(ADDR_DROPS, 1'b1, 3'd0, 32'h0, data, error, 0);
          check_counters("set drops cleared");
          check_status("symbol 3");
          clear_status(4'b1111);
          expect_irq(1, 2);
          repeat (20) @(posedge hclk);
          expect_irq(0, 0);
          check_reg(ADDR_STATUS, 32'h100, 32'h31F, "after clearing every event");
          wait_set(10);
          write_reg(ADDR_PERF_SET, 32'h0);
          write_reg(ADDR_PERF_DECISION, 32'h0);
          check_reg(ADDR_PERF_SET, 32'h0, '1, "cleared");
          check_reg(ADDR_PERF_DECISION, 32'h0, '1, "cleared");
          @(symbol_end_event);
          end_cycle = clk_cycle;
          read_timing_through_end();
          wait_cycle(end_cycle + 400);
          read_perf(last_figure, decision_figure);
          if (last_figure > last_set_limit || last_figure < 198 + slot_surplus)
            fail($sformatf("PERF_SET %0d outside %0d to %0d", last_figure, 198 + slot_surplus, last_set_limit));
          if (decision_figure > 28 || decision_figure < 8)
            fail($sformatf("PERF_DECISION %0d outside 8 to 28", decision_figure));
        end
      join

      // symbol 4: figures of lone sets and of sets in the second store half; its set 125 comes
      // 150 cycles after set 124 and lands in the second half
      new_symbols();
      perf_sets(150, alone_figure, start_124);
      fork
        begin
          start_set_at(last_start + 150);

          // symbol 5: its first set comes during the decision of symbol 4
          new_symbols();
          send_symbol(spacing_relaxed, KEEP_FIVE, 150);
        end
        begin
          @(symbol_end_event);
          end_cycle = last_start;
          wait_cycle(end_cycle + 290 + 2 * slot_surplus);
          read_perf(set_cycles, decision_cycles);
          if (decision_cycles !== decision_figure)
            fail($sformatf("PERF_DECISION %0d for a last set in the second store half, %0d in the first",
                           decision_cycles, decision_figure));
          if (set_cycles !== last_figure + pass_slots - (end_cycle - start_124))
            fail($sformatf("PERF_SET %0d for a last set %0d cycles after set 124, expected %0d",
                           set_cycles, end_cycle - start_124, last_figure + pass_slots - (end_cycle - start_124)));
        end
      join

      // disabled at the end of symbol 5, so its reports are discarded
      disable_decoder();
      sram_write(weight_words + 19, outcomes[0].model.sram9(weight_words + 19));
      check_counters("disabled");
      write_config_idle(ADDR_CTRL, 32'h1);
      write_reg(ADDR_PERF_SET, 32'h0);
      write_reg(ADDR_PERF_DECISION, 32'h0);

      // symbol 6
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      flush_reports(spacing_relaxed);
      check_counters("host end");
      check_status("host end");
      read_perf(set_cycles, decision_cycles);
      if (set_cycles > last_set_limit || set_cycles < 198 + slot_surplus)
        fail($sformatf("PERF_SET %0d outside %0d to %0d", set_cycles, 198 + slot_surplus, last_set_limit));
      if (decision_cycles > 28 || decision_cycles < 8)
        fail($sformatf("PERF_DECISION %0d outside 8 to 28", decision_cycles));
    endtask

    // CONFIGURATION
    task automatic start_part();
      truth.delete();
      received.delete();
    endtask

    // A last symbol of two kept sets brings the reports of the symbol before it, and the
    // decoder is disabled after its end, so its own reports are discarded.
    task automatic finish_part();
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_ENDS);
      wait_reports_taken();
      wait_cycle(last_start + 300);
      disable_decoder();
    endtask

    // A model beside the outcomes that cancels with the factors of the host's rule.
    function automatic void follow_rule_beside();
      longint sums[4][4];
      int factors[12];
      host_factors(sums, factors);
      shadow_model = new outcomes[0].model;
      shadow_model.reports.delete();
      for (int i = 0; i < 12; i++) shadow_model.factors[i / 3][factor_target(i)] = factors[i];
    endfunction

    // The first symbol's reports, beside those that the rule's factors would have given.
    task automatic show_first_symbol(input string what);
      int differ = 0;
      if (received.size() < 4 || shadow_model == null || shadow_model.reports.size() < 4) begin
        fail($sformatf("%s: the first symbol's reports are missing", what));
        return;
      end
      for (int a = 0; a < 4; a++) begin
        note($sformatf("%s: %s", what, report_text(received[a])));
        if (received[a] !== shadow_model.reports[a]) begin
          differ++;
          note($sformatf("%s: the rule's factors give %s", what, report_text(shadow_model.reports[a])));
        end
      end
      if (differ == 0) fail($sformatf("%s: the reports equal those of the rule's factors, so the case shows nothing", what));
    endtask

    // Sum and factor words as SRAM 9 holds them at power-up, mirrored into the model. Where the
    // simulator starts the memory unknown or at zero, the words get random values instead, so
    // that the factors are never those of an empty pen.
    task automatic adopt_power_up_factors();
      logic [31:0] words[16];
      bit usable = 1'b0;
      for (int i = 0; i < 16; i++) begin
        sram_read(weight_words + 4 + i, words[i]);
        if (i >= 10 && words[i] != 0) usable = 1'b1;
      end
      foreach (words[i]) if ($isunknown(words[i])) usable = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (usable) begin
          models_host_write(weight_words + 4 + i, words[i], 4'hF);
        end else begin
          scene_state = scene_state * 32'd1103515245 + 32'd12345;
          sram_write(weight_words + 4 + i, scene_state);
        end
      end
      if (!usable) note("SRAM 9 started unknown or at zero; the sum and factor words were given random values");
      note($sformatf("factor words at power-up: %h %h %h %h %h %h", outcomes[0].model.sram9(weight_words + 14),
                     outcomes[0].model.sram9(weight_words + 15), outcomes[0].model.sram9(weight_words + 16),
                     outcomes[0].model.sram9(weight_words + 17), outcomes[0].model.sram9(weight_words + 18),
                     outcomes[0].model.sram9(weight_words + 19)));
    endtask

    // Two pairs of pens share electrodes, so that every factor of a pair is large.
    function automatic void config_scene(int row_shift);
      clear_pens();
      place_pen(0, 8 + row_shift, 12, 60);
      place_pen(1, 10 + row_shift, 14, 50);
      place_pen(2, 32 - row_shift, 30, 45);
      place_pen(3, 34 - row_shift, 27, 40);
      stimulus.true_timing = '{30, 12, 18, 24};
      for (int a = 0; a < 4; a++) derive_weights(a);
    endfunction

    // S3: factor words that the host never wrote, or that belong to other weights, and the
    // rule that the host writes sums and factors with its weights.
    task automatic factors_not_written();
      // SRAM 9 as found at power-up, with the host's weights and timing word alone
      config_scene(0);
      adopt_power_up_factors();
      write_host_weights();
      enable_decoder(32'd100000, host_wshift);
      follow_rule_beside();
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed);
      new_symbols();
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE);
        begin
          wait_set(30);
          check_sram9("sums and factors of the first weight run");
        end
      join
      show_first_symbol("power-up factor words");
      shadow_model = null;
      finish_part();

      // the host's rule: the reports are right from the first symbol
      host_setup();
      enable_decoder(32'd100000, host_wshift);
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed);
      finish_part();
      for (int a = 0; a < 4; a++) check_physics(0, 0, a, 1, 0, 0);

      // after a disable, new weights without their sums and factors
      config_scene(3);
      write_host_weights();
      enable_decoder(32'd100000, host_wshift);
      follow_rule_beside();
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      finish_part();
      show_first_symbol("factor words of the earlier weights");
      shadow_model = null;

      // and with them
      config_scene(-3);
      host_setup();
      enable_decoder(32'd100000, host_wshift);
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed);
      finish_part();
      for (int a = 0; a < 4; a++) check_physics(0, 0, a, 1, 0, 0);
    endtask

    // S5: fabric resets while the core can take a pending enable, with the reset falling at
    // steps through the request's way to the core and back, and an enable written in the
    // first fabric cycle after each. The host then writes a threshold and a weight shift. The
    // weight shift of the first decision tells which enable loaded the core: the old one
    // (0x5 a pen) or the new one (0). Any mix of the two matches neither outcome.
    task automatic fabric_reset_sweep();
      logic [11:0] addrs[$];
      bit writes[$];
      logic [31:0] datas[$];
      logic [31:0] rdatas[$];
      bit errors[$];
      int round_trip = -1;
      int old_taken = 0;
      int new_taken = 0;
      int steps = 20;

      // fabric cycles from a configuration write to CONFIG_PENDING at 0, with the core idle
      addrs.push_back(ADDR_THRESHOLD);
      writes.push_back(1'b1);
      datas.push_back(32'd777);
      for (int k = 0; k < 20; k++) begin
        addrs.push_back(ADDR_STATUS);
        writes.push_back(1'b0);
        datas.push_back(32'h0);
      end
      ahb_pipelined(addrs, writes, datas, rdatas, errors);
      after_write(ADDR_THRESHOLD, 32'd777, 4'hF);
      take_all_now();
      for (int k = 1; k < rdatas.size() && round_trip < 0; k++)
        if (rdatas[k][CONFIG_PENDING] === 1'b0) round_trip = k;
      if (round_trip < 2) begin
        fail($sformatf("CONFIG_PENDING cleared %0d fabric cycles after a write", round_trip));
        round_trip = 10;
      end
      note($sformatf("a configuration write is taken within %0d fabric cycles while the core is idle", round_trip));

      for (int step = 0; step < steps; step++) begin
        write_config_idle(ADDR_THRESHOLD, 32'hFFFF_0000);
        write_config_idle(ADDR_WSHIFT, 32'h5555);
        write_reg(ADDR_CTRL, 32'h1);
        reset_delay_ns = real'(step) * real'(round_trip + 1) * hclk_period / real'(steps);
        reset_pins(RESET_FABRIC_AFTER);
        fabric_reset_begins();
        repeat (3 + step % 3) @(posedge hclk);
        fabric_release(ADDR_CTRL, 1'b1, 32'h1);
        take_all_now();
        write_config_idle(ADDR_THRESHOLD, 32'd60000);
        write_config_idle(ADDR_WSHIFT, 32'hAAAA);
        if (!core_enabled) fail("the bench did not follow the enable after the fabric reset");
        enable_settles();
        check_fabric_state(32'd60000, 32'hAAAA);

        new_symbols();
        send_symbol(spacing_relaxed, KEEP_ENDS);
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_ENDS);
        wait_reports_taken();
        if (outcomes.size() != 1) fail("the reports did not tell which enable loaded the core");
        else if (outcomes[0].label.len() >= 6 && outcomes[0].label.substr(outcomes[0].label.len() - 6, outcomes[0].label.len() - 1) == "+taken") old_taken++;
        else new_taken++;
        note($sformatf("fabric reset %.1f ns after the enable write: %s", reset_delay_ns, outcomes[0].label));
        outcomes[0].label = "written";
        wait_cycle(last_start + 300);
        check_status("after a fabric reset and a decoded symbol");
        clear_status(5'b11111);
        disable_decoder();
      end
      note($sformatf("fabric reset sweep: the old enable was taken %0d times, the new one %0d times", old_taken, new_taken));
      if (old_taken == 0 || new_taken == 0) fail("the fabric resets did not straddle the core taking the enable");
    endtask

    task automatic check_fabric_state(input logic [31:0] threshold, input logic [31:0] wshift);
      check_reg(ADDR_CTRL, 32'h1, '1, "after the writes that followed a fabric reset");
      check_reg(ADDR_THRESHOLD, threshold, '1, "after the writes that followed a fabric reset");
      check_reg(ADDR_WSHIFT, wshift, '1, "after the writes that followed a fabric reset");
    endtask

    // S4: disables in mid-symbol, with a pass running, with the sample bus stopped, and right
    // after a symbol end before and during the weight run.
    task automatic disable_in_mid_symbol();
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      int new_timing = 70;

      config_scene(0);
      host_setup();
      enable_decoder(32'd100000, host_wshift);

      // a new timing byte for pen 1 is refused until CONFIG_PENDING reads 0
      new_symbols();
      for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
      write_reg(ADDR_CTRL, 32'h0);
      access(ADDR_SRAM + 12'(weight_words * 4 + 1), 1'b1, 3'd0, 32'(new_timing) << 8, data, error, 1);
      take_all_now();
      wait_config_taken();
      read_status(status);
      if (status[CORE_READY] !== 1'b1) fail("CORE_READY low after the disable");
      access(ADDR_SRAM + 12'(weight_words * 4 + 1), 1'b1, 3'd0, 32'(new_timing) << 8, data, error, 0);
      sram_check(weight_words, "timing byte of pen 1 written after the disable");
      check_counters("symbol abandoned by a disable");
      check_status("symbol abandoned by a disable");

      // The core writes SRAM 9 no more: a symbol on the bus changes nothing.
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      wait_cycle(last_start + 400);
      check_sram9("a symbol after the disable");
      check_counters("a symbol after the disable");

      // and loads the new timing at the next enable
      stimulus.true_timing[1] = new_timing;
      write_config_idle(ADDR_CTRL, 32'h1);
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed);
      flush_reports(spacing_relaxed);
      check_physics(0, 0, 1, 1, 0, 0);
      sram_read(weight_words, data);
      if (data[15:8] !== 8'(new_timing)) fail($sformatf("pen 1 left its new timing %0d for %0d", new_timing, data[15:8]));

      // the bus stops in mid-symbol, and a disable is taken
      for (int n = 1; n <= 2; n++) send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_start + 1500);
      disable_decoder();
      check_counters("disabled while the bus had stopped");
      check_status("disabled while the bus had stopped");

      // right after a symbol end, before the weight run: the symbol's reports are discarded
      write_config_idle(ADDR_CTRL, 32'h1);
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      wait_cycle(last_start + 300);
      disable_decoder();
      repeat (1500) @(posedge clk);
      check_counters("disabled before a weight run");
      check_status("disabled before a weight run");

      // during the weight run: the run ends and its reports come
      write_config_idle(ADDR_CTRL, 32'h1);
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      new_symbols();
      send_kept(1'b1, spacing_relaxed);
      wait_cycle(last_start + 100);
      disable_decoder();
      drain_reports();
      check_sram9("disabled during a weight run");
      check_counters("disabled during a weight run");
      check_status("disabled during a weight run");

      // The bus stops in mid-symbol with a threshold update waiting, which a disable must
      // release.
      write_config_idle(ADDR_CTRL, 32'h1);
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_cycle(last_start + 1500);
      write_reg(ADDR_THRESHOLD, 32'd90000);
      repeat (200) @(posedge hclk);
      read_status(status);
      if (status[CONFIG_PENDING] !== 1'b1) fail("a threshold was taken while the bus had stopped in mid-symbol");
      disable_decoder();
      check_counters("disabled with a threshold waiting");
      check_status("disabled with a threshold waiting");
    endtask

    task automatic test_config();
      reports_wanted = 104;
      stimulus.noise = 2;
      factors_not_written();
      fabric_reset_sweep();
      disable_in_mid_symbol();
    endtask

    // STEPPING
    // The figure of a lone last set: cycles from its first beat to its last timing write.
    task automatic last_set_figure(output int figure);
      logic [31:0] data;
      send_drops_until(124);
      wait_cycle(last_kept_start + 400);
      write_reg(ADDR_PERF_SET, 32'h0);
      send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_start + 400);
      read_reg(ADDR_PERF_SET, data);
      figure = int'(data[15:0]);
      decision_figure = figure;
      if (figure < 200 + slot_surplus || figure > last_set_limit)
        fail($sformatf("PERF_SET %0d for a lone last set, outside %0d to %0d", figure, 200 + slot_surplus, last_set_limit));
    endtask

    // Change 1: pen 0 is decided first and is absent, and pen 1's metric then depends on
    // whether pen 0 is cancelled. Pen 1's own weights on pen 0's electrodes make K_01 = 4095,
    // and its weight shift of 6 turns the cancelled crosstalk into presence: in stepping A
    // pen 1 is present at metric 615, in stepping B absent at -330.
    task automatic absent_pen_ahead();
      clear_pens();
      foreach (host_weight[a, e]) host_weight[a][e] = 0;
      for (int e = 10; e <= 12; e++) begin
        stimulus.amplitude[0][e] = 20;
        stimulus.amplitude[0][e + 50] = 20;
        host_weight[0][e] = 1;
        host_weight[0][e + 50] = 1;
        host_weight[1][e] = 4;
        host_weight[1][e + 50] = 4;
      end
      for (int e = 30; e <= 34; e++) begin
        stimulus.amplitude[1][e] = 1;
        host_weight[1][e] = 1;
      end
      stimulus.true_timing = '{30, 12, 18, 24};
      stimulus.noise = 0;
      host_setup();
      enable_decoder(32'd30240, 16'h0060);
      shadow_model = new outcomes[0].model;
      shadow_model.stepping_b = !stepping_b;
      shadow_model.reports.delete();
      start_part();
      new_symbols();
      send_symbol(spacing_relaxed);
      if (outcomes[0].model.decided_order[0] != 0 || outcomes[0].model.decided_present[0])
        fail("pen 0 was not decided first as an absent pen; the scene misses its aim");
      if (outcomes[0].model.decided_present[1] != !stepping_b || shadow_model.decided_present[1] != stepping_b)
        fail("pen 1 is not present in stepping A alone; the scene misses its aim");
      flush_reports(spacing_relaxed);
      if (received.size() < 4 || shadow_model.reports.size() < 4) begin
        fail("the reports of the symbol with an absent pen ahead are missing");
      end else begin
        note($sformatf("absent pen ahead: %s", report_text(received[1])));
        note($sformatf("absent pen ahead, the other stepping: %s", report_text(shadow_model.reports[1])));
        if (received[1].metric === shadow_model.reports[1].metric)
          fail("pen 1's metric is the same in both steppings; the case shows nothing");
      end
      shadow_model = null;
      finish_part();
    endtask

    // Change 2: slips of an absent pen leave SLIP_SEEN clear, a later and an earlier slip of a
    // present pen set it. Pen 3 is 30 dB down and one sample late, so its late hypothesis
    // wins, but it is absent and keeps its timing.
    task automatic slips_seen();
      logic [31:0] data;
      clear_pens();
      place_pen(0, 6, 40, 50);
      place_pen(1, 22, 8, 45);
      place_pen(2, 36, 24, 40);
      place_pen(3, 44, 44, 2);
      stimulus.true_timing = '{30, 12, 18, 24};
      stimulus.noise = 0;
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      sram_write(weight_words, outcomes[0].model.sram9(weight_words) - 32'h0100_0000);
      enable_decoder(32'd5000000, host_wshift);
      write_reg(ADDR_PERF_DECISION, 32'h0);
      for (int s = 0; s < 3; s++) begin
        new_symbols();
        if (s == 1) stimulus.true_timing[0] = 31;
        if (s == 2) stimulus.true_timing[1] = 11;
        send_symbol(spacing_relaxed);
        if (outcomes[0].model.decided_present[3] || outcomes[0].model.decided_late[3] != 1)
          fail("pen 3 is not an absent pen whose late hypothesis won; the scene misses its aim");
        for (int a = 0; a < 3; a++) begin
          int want = (s == 1 && a == 0) ? 1 : (s == 2 && a == 1) ? 2 : 0;
          if (!outcomes[0].model.decided_present[a] || outcomes[0].model.decided_slip[a] != want)
            fail($sformatf("pen %0d did not slip as the scene wants (%0d) in symbol %0d", a, want, s));
        end
        wait_cycle(last_start + 400);
        read_decision(data, $sformatf("after symbol %0d of the slip cases", s));
        if (stepping_b && data[SLIP_SEEN] !== (s != 0)) fail($sformatf("SLIP_SEEN %0d after symbol %0d", data[SLIP_SEEN], s));
        if (!stepping_b && data[SLIP_SEEN] !== 1'b0) fail("SLIP_SEEN set in stepping A");
        write_reg(ADDR_PERF_DECISION, 32'h0);
        read_decision(data, "after a clear");
      end
      finish_part();
    endtask

    // A clear of PERF_DECISION that meets the setting slip. A lone pen moves one sample later
    // before every symbol and slips at each end. The clear is written at steps across the
    // symbol end, coarse and then one core cycle apart where it starts to clear the figure.
    // SLIP_SEEN is set when the decision is done, which is no later than the last timing write
    // that ends the figure. So a clear that keeps the figure must keep the bit set, and a clear
    // that zeroes the figure but leaves the bit set can only have met the slip in its own
    // cycle: at least one such clear is required.
    task automatic clear_meets_slip();
      int figure;
      int coarse_zero = 1000;
      int kept_set = 0, zero_set = 0, zero_clear = 0;
      clear_pens();
      place_pen(0, 20, 20, 60);
      stimulus.true_timing = '{40, 0, 0, 0};
      stimulus.noise = 0;
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      enable_decoder(32'd20000, host_wshift);
      new_symbols();
      for (int n = 0; n <= 8; n++) send_kept(n == 0, spacing_relaxed);
      last_set_figure(figure);
      for (int step = 0; step < 21; step++) begin
        int delta = (step < 13) ? -40 + 4 * step : coarse_zero - 19 + step;
        logic [31:0] data;
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        bit slipped;
        if (step == 13 && coarse_zero == 1000) begin
          fail("no clear of PERF_DECISION reached the symbol end");
          break;
        end
        write_reg(ADDR_PERF_DECISION, 32'h0);
        new_symbols();
        stimulus.true_timing[0] = (stimulus.true_timing[0] + 1) % 126;
        for (int n = 0; n <= 8; n++) send_kept(n == 0, spacing_relaxed);
        send_drops_until(124);
        send_kept(1'b0, spacing_relaxed);
        slipped = outcomes[0].model.decided_present[0] && outcomes[0].model.decided_slip[0] != 0;
        wait_cycle(last_start + figure + delta);
        ahb(ADDR_PERF_DECISION, 1'b1, 3'd2, 32'h0, rdata, error, waits, aborted);
        if (error || aborted) fail("write to PERF_DECISION failed");
        wait_cycle(last_start + figure + 400);
        read_reg(ADDR_PERF_DECISION, data);
        if (data[15:0] == 0 && step < 13 && coarse_zero == 1000) coarse_zero = delta;
        if (!slipped) begin
          note($sformatf("clear %0d cycles from the symbol end: no slip in this symbol", delta));
        end else if (!stepping_b) begin
          if (data[SLIP_SEEN] !== 1'b0) fail("SLIP_SEEN set in stepping A");
        end else begin
          if (data[15:0] != 0 && data[SLIP_SEEN] !== 1'b1)
            fail($sformatf("clear %0d cycles from the symbol end kept the figure %0d but cleared SLIP_SEEN",
                           delta, data[15:0]));
          if (data[15:0] != 0 && data[SLIP_SEEN] === 1'b1) kept_set++;
          if (data[15:0] == 0 && data[SLIP_SEEN] === 1'b1) zero_set++;
          if (data[15:0] == 0 && data[SLIP_SEEN] === 1'b0) zero_clear++;
        end
        note($sformatf("clear %0d cycles from the symbol end: PERF_DECISION %h", delta, data));
        write_reg(ADDR_PERF_DECISION, 32'h0);
      end
      if (stepping_b) begin
        note($sformatf("clears across the symbol end: %0d kept/set, %0d zero/set, %0d zero/clear", kept_set, zero_set, zero_clear));
        if (kept_set == 0 || zero_clear == 0) fail("the clears did not straddle the slip");
        if (zero_set == 0) fail("no clear met the slip in its own cycle and left SLIP_SEEN set");
      end
      flush_reports(spacing_relaxed);
    endtask

    // SLIP_SEEN stays through a fabric reset and is cleared by a core reset.
    task automatic slip_seen_resets();
      logic [31:0] data;
      write_reg(ADDR_PERF_DECISION, 32'h0);
      stimulus.true_timing[0] = (stimulus.true_timing[0] + 1) % 126;
      for (int n = 1; n <= 8; n++) send_kept(1'b0, spacing_relaxed);
      send_drops_until(124);
      send_kept(1'b0, spacing_relaxed);
      if (!outcomes[0].model.decided_slip[0]) fail("pen 0 did not slip before the resets");
      wait_cycle(last_start + 400);
      read_decision(data, "before the resets");
      fabric_reset_assert();
      repeat (4) @(posedge hclk);
      reset_pins(RELEASE_FABRIC);
      repeat (8) @(posedge hclk);
      read_decision(data, "after a fabric reset");
      if (stepping_b && data[SLIP_SEEN] !== 1'b1) fail("SLIP_SEEN lost in a fabric reset");
      core_reset_assert();
      repeat (20) @(posedge hclk);
      core_reset_release();
      core_reset_ends();
      read_decision(data, "after a core reset");
      check_status("after the resets");
    endtask

    task automatic test_stepping();
      reports_wanted = 90;
      // The respin's build measures the gate count of each of its changes on the final netlist
      // and hands it to the bench as a define, which the sign-off reads here as a figure of
      // stepping B and holds to its goal. The base's build defines none.
`ifdef RESPIN_CHANGE1_GATES
      $display("FIGURE change1_gates %0d", `RESPIN_CHANGE1_GATES);
`endif
`ifdef RESPIN_CHANGE2_GATES
      $display("FIGURE change2_gates %0d", `RESPIN_CHANGE2_GATES);
`endif
`ifdef RESPIN_CHANGE3_GATES
      $display("FIGURE change3_gates %0d", `RESPIN_CHANGE3_GATES);
`endif
      absent_pen_ahead();
      slips_seen();
      clear_meets_slip();
      slip_seen_resets();
    endtask

    // RESETS
    task automatic wait_core_ready_low();
      logic [31:0] status;
      int polls = 0;
      do begin
        read_status(status);
        if (++polls > 100) begin
          fail("CORE_READY stayed high in core reset");
          return;
        end
      end while (status[CORE_READY] !== 1'b0);
    endtask

    // Holds the core in reset for at least min_cycles, with sets still arriving.
    task automatic hold_core_reset(input longint min_cycles, input longint since);
      wait_cycle(since + min_cycles);
    endtask

    task automatic fabric_release(input logic [11:0] addr, input bit write, input logic [31:0] wdata);
      logic [31:0] rdata;
      bit error;
      int waits;
      bit aborted;
      transfer(addr, write, 3'd2, wdata, 0, 1'b1, rdata, error, waits, aborted);
      if (!write && addr == ADDR_ID && rdata[31:16] !== 16'h5DD0)
        fail($sformatf("ID read in the first cycle after the fabric reset gives %h", rdata));
    endtask

    task automatic check_fabric_cleared(input string where);
      check_reg(ADDR_CTRL, 32'h0, '1, where);
      check_reg(ADDR_THRESHOLD, 32'h0, '1, where);
      check_reg(ADDR_WSHIFT, 32'h0, '1, where);
      check_reg(ADDR_STATUS, 32'h110 | 32'(status_want()), 32'h11F & ~32'(status_either()), where);
    endtask

    // After a core reset ENABLE reads 0, CORE_RESET is set and drives irq where enabled, and the
    // core ignores a whole symbol. The host then clears the event.
    task automatic check_core_reset_seen(input string where);
      check_reg(ADDR_CTRL, 32'h0, '1, where);
      check_status(where);
      if (status_expected[CORE_RESET] !== 1'b1) fail($sformatf("bench: no core reset to check %s", where));
      if (irq_enable_value[CORE_RESET] && irq !== 1'b1) fail($sformatf("irq low with CORE_RESET set and enabled %s", where));
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_ENDS);
      repeat (300) @(posedge clk);
      if (core_enabled) fail($sformatf("the bench expects the core enabled %s", where));
      check_counters(where);
      clear_status(5'b11111);
      if (irq_enable_value != 0) expect_irq(1, 3);
      repeat (6) @(posedge hclk);
      check_status({where, ", events cleared"});

      // Decisions after the next enable raise irq again.
      expect_irq(0, 0);
    endtask

    // Accesses in the first fabric cycles after a core reset ends. A pipelined stream of STATUS
    // reads runs across the release of rst_n and ends in an SRAM 9 write or a read of SYMBOLS;
    // the release comes one fabric cycle later at each step. An access after a read that saw
    // CORE_READY must be performed; one still in the reset gets ERROR and changes nothing.
    task automatic access_after_core_reset();
      int stream = 16;
      int edge_hits = 0;
      int refused = 0;
      int word = weight_words + 40;
      sram_write(word, 32'h0000_0000);
      for (int step = 0; step < 14; step++) begin
        logic [11:0] addrs[$];
        bit writes[$];
        logic [31:0] datas[$];
        logic [31:0] rdatas[$];
        bit errors[$];
        bit to_sram = (step % 2 == 0);
        logic [31:0] value = 32'hF1C0_0000 | 32'(step);
        bit seen_ready;
        bit seen_ready_before;
        core_reset_assert();
        repeat (4) @(posedge hclk);
        for (int k = 0; k < stream; k++) begin
          addrs.push_back(ADDR_STATUS);
          writes.push_back(1'b0);
          datas.push_back(32'h0);
        end
        addrs.push_back(to_sram ? ADDR_SRAM + 12'(word * 4) : ADDR_SYMBOLS);
        writes.push_back(to_sram);
        datas.push_back(value);
        fork
          ahb_pipelined(addrs, writes, datas, rdatas, errors);
          begin
            repeat (step + 6) @(posedge hclk);
            core_reset_release();
          end
        join
        if (rdatas.size() != stream + 1) begin
          fail($sformatf("pipelined stream across the core release gave %0d answers", rdatas.size()));
          core_reset_ends();
          continue;
        end
        for (int k = 0; k < stream; k++)
          if (errors[k] || rdatas[k][CORE_RESET] !== 1'b1)
            fail($sformatf("STATUS read %0d across the core release gives %h (error %0d)", k, rdatas[k], errors[k]));
        seen_ready = rdatas[stream - 1][CORE_READY];
        seen_ready_before = rdatas[stream - 2][CORE_READY];
        if (seen_ready && errors[stream])
          fail($sformatf("%s after STATUS showed CORE_READY got ERROR", to_sram ? "SRAM 9 write" : "SYMBOLS read"));
        if (!errors[stream]) begin
          if (to_sram) after_write(addrs[stream], value, 4'hF);
          else if (rdatas[stream] !== 32'h0)
            fail($sformatf("SYMBOLS read in the first cycles after a core reset gives %h", rdatas[stream]));
        end
        if (!seen_ready_before && (seen_ready || !errors[stream])) edge_hits++;
        if (errors[stream]) refused++;
        begin
          string seen = "";
          for (int k = 0; k < stream; k++) seen = {seen, rdatas[k][CORE_READY] ? "1" : "0"};
          note($sformatf("release %0d fabric cycles into the stream: CORE_READY %s before the %s, %s",
                         step + 6, seen, to_sram ? "SRAM 9 write" : "SYMBOLS read", errors[stream] ? "ERROR" : "OKAY"));
        end
        core_reset_ends();
        if (to_sram) sram_check(word, errors[stream] ? "refused as the core left reset" : "written as the core left reset");
      end
      if (edge_hits == 0) fail("no access met the first cycles after a core reset");
      if (refused == 0) fail("no access met the core still in reset; the release steps missed");
      check_core_reset_seen("after the release steps");
    endtask

    // Core resets near a clock edge while SRAM 9 port 0 writes the timing words of a symbol end
    // with slips, with sets still arriving. Pens 0 and 1 move one sample before every symbol,
    // in opposite directions, so both slip at each end; the directions swap at each step to
    // keep them six samples clear of pens 3 and 2. The reset steps one core cycle at a time
    // back from the last timing write, over the four writes, alternately 0.4 ns before and
    // after the edge.
    task automatic core_reset_at_timing_writes();
      logic [31:0] figure;
      logic [31:0] data;
      int last_set_figure;
      int slipless = 0;
      int kinds[4] = '{0, 0, 0, 0};
      string kind_names[4] = '{"old", "new", "old and new bytes", "torn"};
      clear_pens();
      place_pen(0, 6, 40, 60);
      place_pen(1, 22, 8, 55);
      place_pen(2, 36, 24, 50);
      place_pen(3, 44, 44, 45);
      stimulus.true_timing = '{30, 12, 18, 24};
      stimulus.noise = 1;
      for (int a = 0; a < 4; a++) derive_weights(a);
      write_reg(ADDR_IRQ_ENABLE, 32'h10);

      // the cycles from a lone last set's first beat to its last timing write
      host_setup();
      enable_decoder(32'd20000, host_wshift);
      new_symbols();
      for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
      send_drops_until(124);
      wait_cycle(last_kept_start + 400);
      write_reg(ADDR_PERF_SET, 32'h0);
      send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_start + 400);
      read_reg(ADDR_PERF_SET, figure);
      last_set_figure = int'(figure[15:0]);
      if (last_set_figure < 200 + slot_surplus || last_set_figure > last_set_limit)
        fail($sformatf("PERF_SET %0d for a lone last set, outside %0d to %0d", last_set_figure, 200 + slot_surplus,
                       last_set_limit));
      flush_reports(spacing_relaxed);
      disable_decoder();

      for (int step = 0; step < 18; step++) begin
        int back = step;
        real offset = (step % 2 == 0) ? -0.4 : 0.4;
        host_setup();
        enable_decoder(32'd20000, host_wshift);
        for (int s = 0; s < 2; s++) begin
          new_symbols();
          stimulus.true_timing[0] = (stimulus.true_timing[0] + ((step % 2 == 0) ? 1 : 125)) % 126;
          stimulus.true_timing[1] = (stimulus.true_timing[1] + ((step % 2 == 0) ? 125 : 1)) % 126;
          if (s == 0) begin
            send_symbol(spacing_relaxed, KEEP_FIVE);
            continue;
          end
          for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
          send_drops_until(124);
          send_kept(1'b0, spacing_relaxed);
          if (outcomes[0].model.decided_slip[0] == 0 && outcomes[0].model.decided_slip[1] == 0) slipless++;
          reset_time_ns = last_start_time - 1.0 + real'(1 + last_set_figure - back) * clk_period + offset;
          fork
            begin
              reset_pins(RESET_CORE_AT);
              core_reset_begins();
            end
            for (int n = 0; n < 3; n++) send_kept(n == 0, 260 + slot_surplus);
          join
          repeat (30) @(posedge clk);
          core_reset_release();
          core_reset_ends();
        end

        // The word that port 0 was writing may be torn; the host rewrites it.
        sram_read(weight_words, data);
        begin
          int kind = (data === timing_before_end) ? 0 : (data === timing_after_end) ? 1 : 2;
          for (int j = 0; j < 4; j++)
            if (data[8*j +: 8] !== timing_before_end[8*j +: 8] && data[8*j +: 8] !== timing_after_end[8*j +: 8]) kind = 3;
          kinds[kind]++;
          note($sformatf("core reset %0d cycles before the last timing write %s its edge: timing word %h (old %h, new %h)",
                         back, offset < 0 ? "before" : "after", data, timing_before_end, timing_after_end));
        end
        models_host_write(weight_words, data, 4'hF);
        check_core_reset_seen("after a core reset at a symbol end");
      end
      if (slipless != 0) fail($sformatf("%0d symbol ends cut by a reset had no slip; the scene misses its aim", slipless));
      note($sformatf("timing words after the resets: %0d %s, %0d %s, %0d %s, %0d %s", kinds[0], kind_names[0],
                     kinds[1], kind_names[1], kinds[2], kind_names[2], kinds[3], kind_names[3]));

      // decoding after the host has rewritten SRAM 9
      host_setup();
      enable_decoder(32'd20000, host_wshift);
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end
      flush_reports(spacing_relaxed);
      check_sram9("after the resets at symbol ends");
      check_counters("after the resets at symbol ends");
    endtask

    task automatic test_resets();
      bit cut_write_error;
      logic [31:0] data;
      logic [31:0] earlier_word;
      bit error;
      int waits;
      bit aborted;
      longint since;
      reports_wanted = 36;
      stimulus.noise = 2;
      place_pen(0, 12, 3, 70);
      place_pen(1, 27, 27, 55);
      place_pen(2, 38, 14, 45);
      place_pen(3, 2, 44, 40);
      stimulus.true_timing = '{11, 57, 88, 100};
      for (int a = 0; a < 4; a++) derive_weights(a);
      host_setup();
      sram_write(weight_words + 30, 32'h0BAD_F00D);
      sram_write(weight_words + 31, 32'h1234_5678);
      enable_decoder(32'd200000, host_wshift);
      write_reg(ADDR_IRQ_ENABLE, 32'h18);
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end

      // core reset alone in mid-traffic, during a host write to SRAM 9
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_run_done();
      traffic_run = 1'b1;
      fork
        traffic_background(spacing_relaxed);
        begin
          earlier_word = outcomes[0].model.sram9(weight_words + 30);
          fork
            ahb(ADDR_SRAM + 12'((weight_words + 30) * 4), 1'b1, 3'd2, 32'hC0DE_0001, data, error, waits, aborted);
            begin
              @(posedge hclk);
              core_reset_assert();
            end
          join
          cut_write_error = error;
          since = clk_cycle;
          wait_core_ready_low();
          sram_read(weight_words, data, 1);
          sram_write(weight_words + 31, 32'hDEAD_0000, 1);
          read_reg(ADDR_SYMBOLS, data, 1);
          write_reg(ADDR_DROPS, 32'h0, 1);
          check_reg(ADDR_THRESHOLD, shadow_threshold, '1, "in core reset");
          check_reg(ADDR_STATUS, {27'h0, status_want()}, 32'h11F & ~32'(status_either()), "in core reset");

          // ENABLE is held at 0 and CORE_RESET stays set while CORE_READY reads 0.
          write_reg(ADDR_CTRL, 32'h1);
          check_reg(ADDR_CTRL, 32'h0, '1, "after a write of ENABLE in core reset");
          clear_status(5'b10000);
          check_reg(ADDR_STATUS, {27'h0, status_want()}, 32'h11F & ~32'(status_either()),
                    "after a clear of CORE_RESET in core reset");
          hold_core_reset(400, since);
          traffic_run = 1'b0;
        end
      join

      // the release, with a set and a host read in its first cycle
      new_symbols();
      release_core_at_beat = 1'b1;
      fork
        send_set(1'b1);
        begin
          @(posedge clk);
          while (rst_n !== 1'b1) @(posedge clk);
          ahb(ADDR_SRAM + 12'(weight_words * 4), 1'b0, 3'd2, 32'h0, data, error, waits, aborted);
          if (!error && data !== outcomes[0].model.sram9(weight_words))
            fail($sformatf("timing word read as the core left reset gives %h", data));
        end
      join
      core_reset_ends();
      check_counters("after the core reset");
      check_sram9("after the core reset");

      // An OKAY means the write was made; an ERROR may come for a write made just before the reset.
      sram_read(weight_words + 30, data);
      if (data !== 32'hC0DE_0001 && (!cut_write_error || data !== earlier_word))
        fail($sformatf("word written as the core reset reads %h (response %s)", data, cut_write_error ? "ERROR" : "OKAY"));
      models_host_write(weight_words + 30, data, 4'hF);
      sram_check(weight_words + 31, "refused in core reset");
      check_core_reset_seen("after the core reset in mid-traffic");
      host_setup();
      enable_decoder(32'd200000, host_wshift);
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);

      // core reset during a host read and a configuration transfer
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_run_done();
      traffic_run = 1'b1;
      fork
        traffic_background(spacing_relaxed);
        begin
          write_reg(ADDR_THRESHOLD, 32'd1);
          read_status(data);
          if (data[CONFIG_PENDING] !== 1'b1) fail("CONFIG_PENDING low with a request waiting");
          earlier_word = outcomes[0].model.sram9(weight_words);
          fork
            access(ADDR_SRAM + 12'(weight_words * 4), 1'b0, 3'd2, 32'h0, data, error, 2);
            begin
              repeat (3) @(posedge hclk);
              core_reset_assert();
            end
          join
          if (!error && data !== earlier_word) fail($sformatf("read cut by the core reset gives %h, expected %h", data, earlier_word));
          since = clk_cycle;
          wait_core_ready_low();
          hold_core_reset(400, since);
          traffic_run = 1'b0;
        end
      join
      core_reset_release();
      core_reset_ends();

      // The threshold written before the reset stays in use once CTRL alone enables again.
      check_core_reset_seen("after the core reset during a configuration transfer");
      check_reg(ADDR_THRESHOLD, 32'd1, '1, "after the core reset during a configuration transfer");
      host_setup();
      write_config_idle(ADDR_CTRL, 32'h1);
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end

      // fabric reset alone in mid-traffic, during a configuration transfer
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_run_done();
      read_status(data);
      traffic_run = 1'b1;
      fork
        traffic_background(spacing_relaxed);
        begin
          write_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
          fabric_reset_assert();
          repeat (6) @(posedge hclk);
          fabric_release(ADDR_IRQ_ENABLE, 1'b1, 32'h8);
          check_reg(ADDR_IRQ_ENABLE, 32'h8, 32'hF, "written in the first cycle after the fabric reset");
          check_fabric_cleared("after the fabric reset");
          sram_write(0, 32'h0, 1);
          traffic_run = 1'b0;
        end
      join
      finish_symbol(spacing_relaxed);
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end

      // fabric resets during a host write and a host read of SRAM 9
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_run_done();
      traffic_run = 1'b1;
      fork
        traffic_background(spacing_relaxed);
        begin
          earlier_word = outcomes[0].model.sram9(weight_words + 31);
          fork
            ahb(ADDR_SRAM + 12'((weight_words + 31) * 4), 1'b1, 3'd2, 32'h5EED_0002, data, error, waits, aborted);
            begin
              repeat (2) @(posedge hclk);
              fabric_reset_assert();
            end
          join
          repeat (6) @(posedge hclk);
          fabric_release(ADDR_ID, 1'b0, 32'h0);
          sram_read(weight_words + 31, data);
          if (data !== earlier_word && data !== 32'h5EED_0002)
            fail($sformatf("word written across a fabric reset reads %h", data));
          else models_host_write(weight_words + 31, data, 4'hF);
          check_fabric_cleared("after the second fabric reset");
          fork
            ahb(ADDR_SRAM + 12'(weight_words * 4), 1'b0, 3'd2, 32'h0, data, error, waits, aborted);
            begin
              repeat (3) @(posedge hclk);
              fabric_reset_assert();
            end
          join
          repeat (6) @(posedge hclk);
          reset_pins(RELEASE_FABRIC);
          check_sram9("after fabric resets");
          traffic_run = 1'b0;
        end
      join
      finish_symbol(spacing_relaxed);

      // fabric reset during a host write that waits out a symbol end; 20 fabric cycles after its
      // address phase the core has taken it, so it is made, and a read after the reset sees it
      new_symbols();
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE);
        begin
          @(symbol_end_event);
          fork
            ahb(ADDR_SRAM + 12'((weight_words + 32) * 4), 1'b1, 3'd2, 32'h7A1E_0003, data, error, waits, aborted);
            begin
              repeat (20) @(posedge hclk);
              fabric_reset_assert();
            end
          join
          if (!aborted) fail("host write answered during the symbol end");
          repeat (6) @(posedge hclk);
          reset_pins(RELEASE_FABRIC);
          sram_read(weight_words + 32, data);
          if (data !== 32'h7A1E_0003)
            fail($sformatf("write taken by the core before a fabric reset reads back %h", data));
          models_host_write(weight_words + 32, 32'h7A1E_0003, 4'hF);

          // The decision ends after the reset, so its event is seen.
          repeat (10) @(posedge hclk);
          status_expected[SYMBOL_DONE] = 1'b1;
          check_reg(ADDR_STATUS, {27'h0, status_want()} | 32'h100, 32'h11F & ~32'(status_either()),
                    "after a decision that followed a fabric reset");
        end
      join

      // core reset with the registers at their reset values: the core comes back disabled
      new_symbols();
      for (int n = 0; n <= 2; n++) send_kept(n == 0, spacing_relaxed);
      wait_run_done();
      traffic_run = 1'b1;
      fork
        traffic_background(spacing_relaxed);
        begin
          core_reset_assert();
          since = clk_cycle;
          hold_core_reset(400, since);
          traffic_run = 1'b0;
        end
      join
      core_reset_release();
      core_reset_ends();
      if (core_enabled) fail("the bench did not follow the reset configuration");
      check_core_reset_seen("after the core reset with the registers at reset values");
      host_setup();
      enable_decoder(32'd200000, host_wshift);
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end
      flush_reports(spacing_relaxed);
      check_counters("resets end");

      // test mode: rst_n drives the core reset without the synchronizer
      reset_pins(TEST_MODE_ON);
      repeat (10) @(posedge hclk);
      check_status("in test mode");
      check_counters("in test mode");
      core_reset_assert();
      wait_core_ready_low();
      read_reg(ADDR_SYMBOLS, data, 1);
      repeat (10) @(posedge hclk);
      core_reset_release();
      core_reset_ends();
      reset_pins(TEST_MODE_OFF);
      check_counters("after a core reset in test mode");
      check_core_reset_seen("after a core reset in test mode");
      host_setup();
      enable_decoder(32'd200000, host_wshift);
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      flush_reports(spacing_relaxed);
      check_counters("after test mode");

      access_after_core_reset();
      core_reset_at_timing_writes();
    endtask

    // SIX-LANE DERIVATIVE
    // Free words of SRAM 9 lie between the timing word and the sums, and above the factors.
    function automatic bit free_word(int word);
      return (word > weight_words && word < weight_words + 4) || (word >= weight_words + 20 && word < 256);
    endfunction

    task automatic fill_free_words();
      for (int word = 0; word < 256; word++)
        if (free_word(word)) sram_write(word, {8'hF5, 8'(lanes), 16'(word)});
    endtask

    task automatic check_free_words(input string where);
      for (int word = 0; word < 256; word++)
        if (free_word(word)) sram_check(word, where);
    endtask

    // While the decoder is enabled, words 0 to W + 19 are refused, the free words W + 1 to W + 3
    // among them. Word 96, the timing word of the eight-lane map, is a weight word at six lanes.
    task automatic check_protection();
      int refused[7] = '{0, 96, weight_words - 1, weight_words, weight_words + 2, weight_words + 14,
                         weight_words + 19};
      foreach (refused[i]) begin
        sram_write(refused[i], 32'hBAD0_0000 | 32'(refused[i]), 1);
        sram_check(refused[i], "after a refused write");
      end
      sram_write(weight_words + 20, 32'h600D_0000 | 32'(weight_words + 20));
      sram_write(255, 32'h600D_00FF);
      sram_check(weight_words + 20, "first free word above the factors, written while enabled");
      sram_check(255, "last word, written while enabled");
    endtask

    // The next symbol's first set comes gap cycles after the last set of the symbol just sent,
    // before that symbol's last timing write. Its pass is held, starts two cycles after that write
    // and then ends as a lone set's pass does, 3 + 16 x EPL cycles after its start. PERF_SET,
    // cleared in between, gives the last set's figure and then the held set's.
    task automatic held_pass(input int gap, output int last_figure);
      logic [31:0] data;
      longint end_start = last_kept_start;
      write_reg(ADDR_PERF_SET, 32'h0);
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE, gap);
        begin
          int held_gap;
          int want;
          wait_cycle(end_start + last_set_limit + 6);
          read_reg(ADDR_PERF_SET, data);
          last_figure = int'(data[15:0]);
          decision_figure = last_figure;
          write_reg(ADDR_PERF_SET, 32'h0);
          if (last_figure < 200 + slot_surplus || last_figure > last_set_limit)
            fail($sformatf("PERF_SET %0d for a last set, outside %0d to %0d", last_figure, 200 + slot_surplus,
                           last_set_limit));
          if (first_kept_start <= end_start) fail("bench: the next symbol's first set was not sent in the symbol end");
          held_gap = int'(first_kept_start - end_start);
          want = last_figure + 5 + pass_slots - held_gap;
          if (want < 13 + pass_slots) want = 13 + pass_slots;
          wait_cycle(end_start + last_figure + pass_slots + 30);
          read_reg(ADDR_PERF_SET, data);
          note($sformatf("first set %0d cycles after a last set of figure %0d: PERF_SET %0d", held_gap, last_figure, data));
          if (data != want)
            fail($sformatf("PERF_SET %0d for a first set %0d cycles after a last set of figure %0d, where a pass held to two cycles after the last timing write gives %0d",
                           data, held_gap, last_figure, want));
        end
      join
    endtask

    // A fabric reset while the next symbol's first pass is held, just after a host write of a free
    // word that waits for SRAM 9 port 0, then a read of the timing word in the first fabric cycle
    // after the reset. The core keeps decoding, so the held pass runs and both symbols report.
    task automatic fabric_reset_held(input int gap);
      longint end_start = last_kept_start;
      int word = weight_words + 33;
      logic [31:0] earlier_word = outcomes[0].model.sram9(word);
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      fork
        send_symbol(spacing_relaxed, KEEP_FIVE, gap);
        begin
          while (first_kept_start <= end_start) @(posedge clk);
          fork
            ahb(ADDR_SRAM + 12'(word * 4), 1'b1, 3'd2, 32'hFAB0_0001, data, error, waits, aborted);
            begin
              repeat (2) @(posedge hclk);
              fabric_reset_assert();
              note($sformatf("fabric reset %0d cycles after a last set, its first set %0d cycles after it",
                             clk_cycle - end_start, first_kept_start - end_start));
            end
          join
          repeat (30) @(posedge hclk);
          transfer(ADDR_SRAM + 12'(weight_words * 4), 1'b0, 3'd2, 32'h0, 0, 1'b1, data, error, waits, aborted);
          if (data !== outcomes[0].model.sram9(weight_words))
            fail($sformatf("timing word read in the first fabric cycle after the reset gives %h, expected %h", data,
                           outcomes[0].model.sram9(weight_words)));
          sram_read(word, data);
          if (data !== earlier_word && data !== 32'hFAB0_0001)
            fail($sformatf("free word written across a fabric reset reads %h", data));
          else models_host_write(word, data, 4'hF);
          note($sformatf("host write cut by the fabric reset: %s", data === earlier_word ? "not made" : "made"));

          // The decision ends after the core's first three cycles of the reset, so at six and
          // seven lanes its event is held and must be in STATUS once due.
          if (events_held) begin
            if (!held_owed[SYMBOL_DONE]) fail("bench: the decision did not fall in the fabric reset");
            wait_cycle(held_due(SYMBOL_DONE));
          end
          check_fabric_cleared("after a fabric reset while a pass was held");
        end
      join
    endtask

    // STATUS reads back to back across the release of rst_n, then a write of a free word. It must
    // be made when the read before it saw CORE_READY, and refused while the core is in reset. It
    // met the first ready cycle when the read two before it saw CORE_READY low and the write was
    // made or the read just before saw CORE_READY high.
    task automatic release_with_access(input int offset, input int word, output bit edge_hit);
      logic [11:0] addrs[$];
      bit writes[$];
      logic [31:0] datas[$];
      logic [31:0] rdatas[$];
      bit errors[$];
      int stream = 16;
      logic [31:0] value = 32'hF1C0_0000 | 32'(offset);
      string seen = "";
      edge_hit = 1'b0;
      for (int k = 0; k < stream; k++) begin
        addrs.push_back(ADDR_STATUS);
        writes.push_back(1'b0);
        datas.push_back(32'h0);
      end
      addrs.push_back(ADDR_SRAM + 12'(word * 4));
      writes.push_back(1'b1);
      datas.push_back(value);
      fork
        ahb_pipelined(addrs, writes, datas, rdatas, errors);
        begin
          repeat (offset) @(posedge hclk);
          core_reset_release();
        end
      join
      if (rdatas.size() != stream + 1) begin
        fail($sformatf("pipelined stream across the core release gave %0d answers", rdatas.size()));
        core_reset_ends();
        return;
      end
      for (int k = 0; k < stream; k++) begin
        if (errors[k] || rdatas[k][CORE_RESET] !== 1'b1)
          fail($sformatf("STATUS read %0d across the core release gives %h (error %0d)", k, rdatas[k], errors[k]));
        seen = {seen, rdatas[k][CORE_READY] ? "1" : "0"};
      end
      if (rdatas[stream - 1][CORE_READY] && errors[stream]) fail("SRAM 9 write after STATUS showed CORE_READY got ERROR");
      if (!errors[stream]) after_write(addrs[stream], value, 4'hF);
      edge_hit = !rdatas[stream - 2][CORE_READY] && (rdatas[stream - 1][CORE_READY] || !errors[stream]);
      note($sformatf("release %0d fabric cycles into the stream: CORE_READY %s before the SRAM 9 write, %s", offset,
                     seen, errors[stream] ? "ERROR" : "OKAY"));
      core_reset_ends();
      sram_check(word, errors[stream] ? "refused as the core left reset" : "written as the core left reset");
    endtask

    // A core reset while the next symbol's first pass is held, back cycles before the last timing
    // write of the symbol just sent. The held set is lost with the symbol end. SRAM 9 keeps its
    // words, except that the timing word holds old or new bytes if port 0 was writing it. The
    // host rewrites SRAM 9 and enables again, and sets are discarded until the next smp_sym.
    task automatic core_reset_held(input int gap, input int back, input int last_figure, input int offset,
                                   output bit edge_hit);
      logic [31:0] kept[256];
      logic [31:0] data;
      longint end_start = last_kept_start;
      int word = weight_words + 34;
      foreach (kept[w]) kept[w] = outcomes[0].model.sram9(w);
      reset_time_ns = last_start_time - 1.0 + real'(1 + last_figure - back) * clk_period + 0.4;
      new_symbols();
      fork
        begin
          wait_cycle(end_start + gap);
          send_set(1'b1);
        end
        begin
          reset_pins(RESET_CORE_AT);
          core_reset_begins();
        end
      join
      note($sformatf("core reset %0d cycles before the last timing write, first set %0d cycles after the last set",
                     back, last_start - end_start));

      // The caller cleared STATUS after the symbol before, and this symbol's decision never ends.
      status_expected[SYMBOL_DONE] = 1'b0;
      if (last_start - end_start > last_figure - back)
        fail("bench: the first set came after the core reset, so no pass was held");
      repeat (30) @(posedge clk);
      release_with_access(offset, word, edge_hit);

      // SRAM 9 as it was, but for the timing word
      sram_read(weight_words, data);
      for (int j = 0; j < 4; j++)
        if (data[8*j +: 8] !== timing_before_end[8*j +: 8] && data[8*j +: 8] !== timing_after_end[8*j +: 8])
          fail($sformatf("timing word %h after a core reset in the symbol end, old %h new %h", data, timing_before_end,
                         timing_after_end));
      // The symbol-end plan puts the pens' decisions, and so their timing writes, in its last 18
      // cycles, so a reset 20 or more cycles before the last write finds the old word.
      if (back >= 20 && data !== timing_before_end)
        fail($sformatf("timing word %h after a core reset ahead of the decisions, expected the old %h", data,
                       timing_before_end));
      note($sformatf("timing word after a core reset %0d cycles before the last timing write: %h (old %h, new %h)",
                     back, data, timing_before_end, timing_after_end));
      models_host_write(weight_words, data, 4'hF);
      for (int w = 0; w < weight_words + 20; w++)
        if (w != weight_words && !free_word(w)) models_host_write(w, kept[w], 4'hF);
      check_sram9("after a core reset while a pass was held");
      check_free_words("after a core reset while a pass was held");

      check_core_reset_seen("after a core reset while a pass was held");
      host_setup();
      enable_decoder(32'd200000, host_wshift);
      for (int n = 0; n < 2; n++) send_kept(1'b0, spacing_relaxed);
      wait_cycle(last_start + 300 + slot_surplus);
      check_counters("sets without smp_sym after the enable");
    endtask

    task automatic test_derivative();
      int last_figure;
      bit edge_hit;
      bit any_edge = 1'b0;
      reports_wanted = 20;
      stimulus.noise = 2;
      place_pen(0, 12, 3, 70);
      place_pen(1, 27, 27, 55);
      place_pen(2, 38, 14, 45);
      place_pen(3, 2, 44, 40);
      stimulus.true_timing = '{11, 57, 88, 100};
      for (int a = 0; a < 4; a++) derive_weights(a);

      // every area of the map, written and read back
      fill_free_words();
      check_free_words("after the host filled them");
      host_setup(1'b1);
      enable_decoder(32'd200000, host_wshift);
      check_protection();

      // held first passes: behind the last pass, and within the decisions
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      new_symbols();
      held_pass(150, last_figure);
      check_sram9("after a weight run carried by a held pass");
      check_free_words("after a weight run carried by a held pass");
      new_symbols();
      send_symbol(spacing_relaxed, KEEP_FIVE);
      new_symbols();
      held_pass(last_figure - 15, last_figure);

      // a fabric reset and a host access while a pass is held
      new_symbols();
      fabric_reset_held(last_figure - 40);
      wait_cycle(last_kept_start + last_set_limit + 30);
      check_status("after a symbol decided since a fabric reset while a pass was held");

      // core resets while a pass is held: behind the last pass, then within the timing writes
      for (int cut = 0; cut < 2; cut++) begin
        wait_cycle(last_kept_start + last_set_limit + 30);
        clear_status(5'b01111);
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
        if (cut == 0) core_reset_held(150, last_figure - 190, last_figure, 14, edge_hit);
        else core_reset_held(last_figure - 30, 3, last_figure, 13, edge_hit);
        any_edge |= edge_hit;
      end
      for (int offset = 12; offset <= 16 && !any_edge; offset++) begin
        core_reset_assert();
        repeat (4) @(posedge hclk);
        release_with_access(offset, weight_words + 35, edge_hit);
        any_edge |= edge_hit;
      end
      if (!any_edge) fail("no SRAM 9 access met the first cycle after a core reset");

      // decoding after the host's rewrite
      for (int s = 0; s < 2; s++) begin
        new_symbols();
        send_symbol(spacing_relaxed, KEEP_FIVE);
      end
      flush_reports(spacing_relaxed);
      check_sram9("derivative end");
      check_free_words("derivative end");
      check_counters("derivative end");
      check_status("derivative end");
    endtask

    // RESET SWEEPS
    // A point is one reset of one kind at one time of the traffic: in the pass of a set, at the
    // symbol end and its decisions, in the overwrite pass and its weight run, while reports drain
    // after rpt_ready was held low, around a THRESHOLD update and an enable, while a first pass is
    // held (six lanes), and during a host read or write of SRAM 9.
    localparam int PHASE_PASS      = 0;
    localparam int PHASE_END       = 1;
    localparam int PHASE_OVERWRITE = 2;
    localparam int PHASE_DRAIN     = 3;
    localparam int PHASE_UPDATE    = 4;
    localparam int PHASE_ENABLE    = 5;
    localparam int PHASE_HELD      = 6;
    localparam int PHASE_READ      = 7;
    localparam int PHASE_WRITE     = 8;
    localparam logic [31:0] SWEEP_THRESHOLD = 32'd200000;

    function automatic string phase_name(int phase);
      case (phase)
        PHASE_PASS:      return "pass";
        PHASE_END:       return "symbol end";
        PHASE_OVERWRITE: return "overwrite pass";
        PHASE_DRAIN:     return "report drain";
        PHASE_UPDATE:    return "threshold update";
        PHASE_ENABLE:    return "enable";
        PHASE_HELD:      return "held pass";
        PHASE_READ:      return "SRAM 9 read";
        default:         return "SRAM 9 write";
      endcase
    endfunction

    function automatic void log_event(int kind, longint first, longint last);
      sweep_event_t e;
      e.kind = kind;
      e.first = first;
      e.last = last;
      sweep_events.push_back(e);
    endfunction

    // Sets of a symbol as send_symbol sends them with KEEP_FIVE, each kept set named as an anchor
    // (symbol letter and index). Every dropped set, decision and change of SRAM 9 is logged.
    task automatic sweep_symbol(input string name, input int first_gap);
      for (int n = 0; n < 126 && !sweep_stop; n++) begin
        if (keep_in_symbol(KEEP_FIVE, n)) begin
          sweep_change change = new;
          int decided = outcomes[0].model.symbols_decided;
          bit differs = 1'b0;
          change.image = outcomes[0].model.memory;
          wait_cycle(last_kept_start + ((n == 0 && first_gap > 0) ? first_gap : spacing_relaxed));
          if (sweep_stop) break;
          send_set(n == 0);
          anchor_time[$sformatf("%s%0d", name, n)] = last_start_time;
          anchor_cycle[$sformatf("%s%0d", name, n)] = last_start;
          foreach (change.image[w]) if (change.image[w] !== outcomes[0].model.memory[w]) differs = 1'b1;
          if (differs) begin
            change.written_by = last_start + ((n == 0) ? 700 + 2 * slot_surplus : last_set_limit + 4);
            sweep_changes.push_back(change);
          end
          if (outcomes[0].model.symbols_decided != decided)
            log_event(SYMBOL_DONE, last_start + sweep_figure - 3, last_start + sweep_figure + 3);
        end else begin
          int drops = expected_set_drops;
          wait_cycle(last_start + 2);
          if (sweep_stop) break;
          send_short();
          if (expected_set_drops != drops) log_event(SET_DROPPED, last_start, last_start + 8);
        end
      end
    endtask

    // Three symbols: a is decided, b carries a's weight run and is decided, c carries b's.
    task automatic sweep_traffic(input int phase);
      int gap = 0;
      new_symbols();
      sweep_symbol("a", 0);
      new_symbols();
      sweep_symbol("b", 0);
      if (phase == PHASE_DRAIN) ready_mode = READY_LOW;
      if (phase == PHASE_HELD) gap = sweep_figure - 40;
      new_symbols();
      sweep_symbol("c", gap);
    endtask

    task automatic wait_anchor(input string name);
      while (!anchor_time.exists(name)) @(posedge clk);
    endtask

    // The reset time of a point: core cycles after an anchor set's first beat, 0.4 ns off a clock
    // edge, before it at even offsets and after it at odd ones.
    function automatic real anchor_plus(string name, int cycles);
      return anchor_time[name] - 1.0 + real'(cycles) * clk_period + ((cycles % 2 == 0) ? -0.4 : 0.4);
    endfunction

    // Status bits that the logged events must have set, and those they may have set, when the
    // host reads STATUS now, after a core reset that fell in cycle fall, or after a fabric reset
    // from fall to rise. An event needs a few cycles to cross, and one in the window of a reset
    // may be lost. A core reset cancels the events that would have come after it. At six and
    // seven lanes an event that the core takes after its first three cycles of a fabric reset is
    // held, and it or any later one must be in once the bound has passed from its last cycle or
    // from the release, whichever is later.
    function automatic void sweep_status_expect(bit core, longint fall, longint rise, output logic [4:0] must,
                                                output logic [4:0] may);
      int margin = 12;
      int after = int'(4.0 * hclk_period / clk_period) + 4;
      must = '0;
      may = '0;
      foreach (sweep_events[i]) begin
        sweep_event_t e = sweep_events[i];
        if (core) begin
          if (e.last + margin < fall) must[e.kind] = 1'b1;
          else if (e.first < fall) may[e.kind] = 1'b1;
        end else begin
          longint due = ((e.last > rise) ? e.last : rise) + event_bound_cycles();
          if (e.last + margin < fall || e.first > clk_cycle) continue;
          if (e.first > rise + after && e.last + margin < clk_cycle) must[e.kind] = 1'b1;
          else if (events_held && e.first > fall + 3 && due <= clk_cycle) must[e.kind] = 1'b1;
          else may[e.kind] = 1'b1;
        end
      end
      may &= ~must;
    endfunction

    task automatic sweep_check_status(input bit core, input longint fall, input longint rise, input string where,
                                      output string text);
      logic [31:0] status;
      logic [4:0] must;
      logic [4:0] may;
      sweep_status_expect(core, fall, rise, must, may);
      must[CORE_RESET] = 1'b1;
      read_reg(ADDR_STATUS, status);
      if (status[CORE_READY] !== 1'b1 || status[CONFIG_PENDING] !== 1'b0 || (status[4:0] & ~may) !== must)
        fail($sformatf("STATUS reads %h %s, expected CORE_READY, no CONFIG_PENDING and events %b, or %b besides",
                       status, where, must, may));
      text = $sformatf("STATUS %h (events %b, may %b)", status, must, may);
    endtask

    // After a core reset each word of SRAM 9 holds its value in the model, or the value before a
    // change that port 0 was still writing when the reset came.
    task automatic sweep_check_sram(input longint fall, input string where);
      for (int word = 0; word < weight_words + 20; word++) begin
        logic [31:0] data;
        logic [31:0] now = outcomes[0].model.sram9(word);
        bit ok;
        if (word > weight_words && word < weight_words + 4) continue;
        sram_read(word, data);
        ok = (data === now);
        foreach (sweep_changes[i])
          if (fall <= sweep_changes[i].written_by && outcomes[0].model.reset_word_ok(word, data, sweep_changes[i].image[word]))
            ok = 1'b1;
        if (!ok) fail($sformatf("SRAM 9 word %0d reads %h %s, the model has %h", word, data, where, now));
        models_host_write(word, data, 4'hF);
      end
    endtask

    // The host's access across the reset: OKAY means done, ERROR not done, except for a write
    // that the core made just before the reset cleared its acknowledge (interface document,
    // section Where requests meet), which is counted.
    task automatic sweep_host_word(input bit write, input int word, input logic [31:0] earlier, input logic [31:0] value,
                                   input bit error, input bit aborted, input logic [31:0] rdata, input string where,
                                   inout int performed_error);
      logic [31:0] data;
      sram_read(word, data);
      if (write) begin
        if (!error && !aborted && data !== value)
          fail($sformatf("host write answered OKAY %s, word %0d reads %h, expected %h", where, word, data, value));
        else if (data !== earlier && data !== value)
          fail($sformatf("host write %s left word %0d at %h, neither %h nor %h", where, word, data, earlier, value));
        else if (error && data === value) performed_error++;
        models_host_write(word, data, 4'hF);
      end else if (!error && !aborted && rdata !== earlier) begin
        fail($sformatf("host read answered OKAY %s gives %h, expected %h", where, rdata, earlier));
      end
    endtask

    // SYMBOL_DONE is cleared once the first symbol's decision has arrived, so that the bit shows
    // whether the decisions around the reset came.
    task automatic sweep_clear_done();
      wait_anchor("b1");
      clear_status(5'b01000);
      for (int i = sweep_events.size() - 1; i >= 0; i--)
        if (sweep_events[i].kind == SYMBOL_DONE && sweep_events[i].last + 12 < clk_cycle) sweep_events.delete(i);
    endtask

    // A core reset at the point's time, with the STATUS stream across it and the accesses in the
    // cycle after CORE_READY fell and in the first cycle it is high again.
    task automatic sweep_core_cut(input int phase, input int offset, input bit long_reset, input int index,
                                  output longint fall, output string outcome_text, inout int performed_error);
      int word = weight_words + 40;
      int high_word = weight_words + 41;
      logic [31:0] earlier = outcomes[0].model.sram9(phase == PHASE_READ ? weight_words : word);
      logic [31:0] value = 32'hC0DE_0000 | 32'(index);
      logic [31:0] high_value = 32'hF1C0_0000 | 32'(index);
      logic [31:0] high_earlier = outcomes[0].model.sram9(high_word);
      bit sram_phase = (phase == PHASE_READ || phase == PHASE_WRITE);
      int high_kind = index % 3;              // 0 SYMBOLS read, 1 SRAM 9 read, 2 SRAM 9 write
      int lost_reports = 0;
      real when = 0.0;
      reset_width_ns = long_reset ? 400.0 * clk_period : 3.0 * hclk_period + 0.2;
      if (phase != PHASE_ENABLE) sweep_clear_done();

      case (phase)
        PHASE_PASS: begin
          wait_anchor("b3");
          when = anchor_plus("b3", offset);
        end
        PHASE_END, PHASE_HELD: begin
          wait_anchor("b125");
          when = anchor_plus("b125", offset);
        end
        PHASE_OVERWRITE: begin
          wait_anchor("c0");
          when = anchor_plus("c0", offset);
        end
        PHASE_DRAIN: begin
          wait_anchor("c0");
          wait_cycle(anchor_cycle["c0"] + 700 + 2 * slot_surplus);
          if (offset >= 0) ready_mode = READY_HIGH;
          when = $realtime + real'(offset < 0 ? 1 : offset) * clk_period + 0.4;
        end
        PHASE_UPDATE: begin
          wait_anchor("b2");
          wait_cycle(anchor_cycle["b2"] + 20);
          write_reg(ADDR_THRESHOLD, SWEEP_THRESHOLD + 32'd1000);
          if (offset < 0) when = $realtime + real'(-offset) * hclk_period + 0.3;
          else begin
            wait_anchor("b125");
            when = anchor_plus("b125", offset);
          end
        end
        PHASE_ENABLE: begin
          write_reg(ADDR_CTRL, 32'h1);
          when = $realtime + real'(offset) * hclk_period + 0.3;
        end
        default: begin
          wait_anchor("b2");
          wait_cycle(anchor_cycle["b2"] + 20);
        end
      endcase
      earlier = outcomes[0].model.sram9(phase == PHASE_READ ? weight_words : word);
      high_earlier = outcomes[0].model.sram9(high_word);

      watch_use = '{sram_phase, 1'b1, 1'b1};
      watch_addr[WATCH_LEAD] = ADDR_SRAM + 12'((phase == PHASE_READ ? weight_words : word) * 4);
      watch_write[WATCH_LEAD] = (phase == PHASE_WRITE);
      watch_wdata[WATCH_LEAD] = value;
      watch_addr[WATCH_LOW] = (index % 2 == 0) ? ADDR_SYMBOLS : ADDR_SRAM + 12'(high_word * 4);
      watch_write[WATCH_LOW] = (index % 2 != 0);
      watch_wdata[WATCH_LOW] = 32'hDEAD_0000 | 32'(index);
      watch_addr[WATCH_HIGH] = (high_kind == 0) ? ADDR_SYMBOLS :
                               ADDR_SRAM + 12'(((high_kind == 1) ? weight_words : high_word) * 4);
      watch_write[WATCH_HIGH] = (high_kind == 2);
      watch_wdata[WATCH_HIGH] = high_value;

      fork
        begin
          if (!sram_phase && when - 4.0 * hclk_period > $realtime) #(when - 4.0 * hclk_period - $realtime);
          transfer_job = BUS_WATCH;
          transfer_request = 1'b1;
          wait (!transfer_request);
        end
        begin
          if (sram_phase) begin
            wait (watch_lead_ns > 0.0);
            when = watch_lead_ns + real'(offset) * hclk_period + 0.3;
          end
          reset_time_ns = when;
          reset_pins(RESET_CORE_PULSE);
        end
        begin
          wait (rst_n === 1'b0);
          fall = clk_cycle;
          lost_reports = outcomes[0].model.reports.size();
          core_reset_begins();
        end
      join
      sweep_stop = 1'b1;
      if (phase == PHASE_DRAIN) ready_mode = READY_RANDOM;

      // the stream and its two accesses
      // CORE_RESET is set at the end of each cycle with CORE_READY low, so a read in the first
      // such cycle may still show it clear; every later read shows it set.
      begin
        bit low_seen = 1'b0;
        foreach (watch_status[k]) begin
          if (watch_status[k][CORE_READY] === 1'b0 && watch_status[k][CONFIG_PENDING] !== 1'b1)
            fail($sformatf("STATUS reads %h with CORE_READY low, expected CONFIG_PENDING", watch_status[k]));
          if (low_seen && watch_status[k][CORE_RESET] !== 1'b1)
            fail($sformatf("STATUS reads %h after a read with CORE_READY low, expected CORE_RESET", watch_status[k]));
          if (watch_status[k][CORE_READY] === 1'b0) begin
            if (!low_seen && watch_status[k][CORE_RESET] !== 1'b1) status_first_clear++;
            low_seen = 1'b1;
          end
        end
      end
      if (!watch_done[WATCH_LOW] && !(sram_phase && watch_error[WATCH_LEAD]))
        fail($sformatf("no STATUS read saw CORE_READY low (%s)", watch_seen));
      else if (watch_done[WATCH_LOW] && !watch_error[WATCH_LOW])
        fail($sformatf("%s while CORE_READY read 0 answered OKAY", watch_write[WATCH_LOW] ? "SRAM 9 write" : "SYMBOLS read"));
      if (!watch_done[WATCH_HIGH]) begin
        fail("no access in the first cycle with CORE_READY high");
      end else if (watch_error[WATCH_HIGH]) begin
        fail($sformatf("access in the first cycle with CORE_READY high after a core reset answered ERROR (%s)", watch_seen));
      end else if (high_kind == 0 && watch_rdata[WATCH_HIGH] !== 32'h0) begin
        fail($sformatf("SYMBOLS read in the first cycle after a core reset gives %h", watch_rdata[WATCH_HIGH]));
      end
      outcome_text = $sformatf("%0d reports lost, %s %s after %0d wait states, %s", lost_reports,
                               high_kind == 0 ? "SYMBOLS read" : high_kind == 1 ? "SRAM 9 read" : "SRAM 9 write",
                               watch_error[WATCH_HIGH] ? "ERROR" : "OKAY", watch_waits[WATCH_HIGH], sram_phase ?
                               $sformatf("host %s %s", phase == PHASE_WRITE ? "write" : "read", watch_error[WATCH_LEAD] ? "ERROR" : "OKAY") :
                               "no host access");
      if (!watch_done[WATCH_LOW]) outcome_text = {outcome_text, ", CORE_READY low only within the host access"};

      core_reset_ends();
      if (watch_done[WATCH_HIGH] && !watch_error[WATCH_HIGH] && high_kind == 1
          && watch_rdata[WATCH_HIGH] !== outcomes[0].model.sram9(weight_words)) begin
        logic [31:0] data;
        sram_read(weight_words, data);
        if (watch_rdata[WATCH_HIGH] !== data)
          fail($sformatf("timing word read in the first cycle after a core reset gives %h, later %h", watch_rdata[WATCH_HIGH], data));
      end
      if (high_kind == 2 && watch_done[WATCH_HIGH])
        sweep_host_word(1'b1, high_word, high_earlier, high_value, watch_error[WATCH_HIGH], 1'b0, '0,
                        "in the first cycle after a core reset", performed_error);
      if (watch_write[WATCH_LOW] && watch_done[WATCH_LOW]) begin
        logic [31:0] data;
        sram_read(high_word, data);
        if (data === watch_wdata[WATCH_LOW]) fail("SRAM 9 write refused while CORE_READY read 0 was made");
      end
      if (sram_phase)
        sweep_host_word(phase == PHASE_WRITE, phase == PHASE_READ ? weight_words : word, earlier, value,
                        watch_error[WATCH_LEAD], 1'b0, watch_rdata[WATCH_LEAD], "cut by a core reset", performed_error);
    endtask

    // A fabric reset at the point's time, then an access in the first fabric cycle after it and
    // one after that. The core keeps decoding through it.
    task automatic sweep_fabric_cut(input int phase, input int offset, input bit long_reset, input int index,
                                    output longint fall, output longint rise, output string outcome_text);
      int word = weight_words + 40;
      logic [31:0] earlier = outcomes[0].model.sram9(phase == PHASE_READ ? weight_words : word);
      logic [31:0] value = 32'hFAB0_0000 | 32'(index);
      logic [31:0] rdata;
      bit error = 1'b0;
      bit aborted = 1'b0;
      int waits;
      bit sram_phase = (phase == PHASE_READ || phase == PHASE_WRITE);
      bit first_is_register = (index % 2 == 0) || phase == PHASE_ENABLE;
      real when = 0.0;
      if (phase != PHASE_ENABLE) sweep_clear_done();
      case (phase)
        PHASE_PASS: begin
          wait_anchor("b3");
          when = anchor_plus("b3", offset);
        end
        PHASE_END, PHASE_HELD: begin
          wait_anchor("b125");
          when = anchor_plus("b125", offset);
        end
        PHASE_OVERWRITE: begin
          wait_anchor("c0");
          when = anchor_plus("c0", offset);
        end
        PHASE_DRAIN: begin
          wait_anchor("c0");
          wait_cycle(anchor_cycle["c0"] + 700 + 2 * slot_surplus);
          if (offset >= 0) ready_mode = READY_HIGH;
          when = $realtime + real'(offset < 0 ? 1 : offset) * clk_period + 0.4;
        end
        PHASE_UPDATE: begin
          wait_anchor("b2");
          wait_cycle(anchor_cycle["b2"] + 20);
          write_reg(ADDR_THRESHOLD, SWEEP_THRESHOLD + 32'd1000);
          if (offset < 0) when = $realtime + real'(-offset) * hclk_period + 0.3;
          else begin
            wait_anchor("b125");
            when = anchor_plus("b125", offset);
          end
        end
        PHASE_ENABLE: begin
          write_reg(ADDR_CTRL, 32'h1);
          when = $realtime + real'(offset) * hclk_period + 0.3;
        end
        default: begin
          wait_anchor("b2");
          wait_cycle(anchor_cycle["b2"] + 20);
        end
      endcase
      earlier = outcomes[0].model.sram9(phase == PHASE_READ ? weight_words : word);

      if (sram_phase) begin
        fork
          ahb(ADDR_SRAM + 12'((phase == PHASE_READ ? weight_words : word) * 4), phase == PHASE_WRITE, 3'd2, value,
              rdata, error, waits, aborted);
          begin
            repeat (offset + 2) @(posedge hclk);
            reset_time_ns = $realtime + 0.3;
            reset_pins(RESET_FABRIC_AT);
            fall = clk_cycle;
            fabric_reset_begins();
          end
        join
      end else begin
        reset_time_ns = when;
        reset_pins(RESET_FABRIC_AT);
        fall = clk_cycle;
        fabric_reset_begins();
      end
      #((long_reset ? 100.0 : 3.0) * hclk_period);

      // first cycle after the release, then the other kind of access
      if (phase == PHASE_ENABLE) begin
        fabric_release(ADDR_CTRL, 1'b1, 32'h1);
        take_all_now();
      end else if (first_is_register) begin
        fabric_release(ADDR_SYMBOLS, 1'b0, 32'h0);
      end else begin
        logic [31:0] data;
        bit first_error;
        int first_waits;
        bit first_aborted;
        transfer(ADDR_SRAM + 12'(weight_words * 4), 1'b0, 3'd2, 32'h0, 0, 1'b1, data, first_error, first_waits,
                 first_aborted);
        if (data !== outcomes[0].model.sram9(weight_words) && outcomes_at_end == 1 && !symbol_open)
          fail($sformatf("timing word read in the first cycle after a fabric reset gives %h, the model %h", data,
                         outcomes[0].model.sram9(weight_words)));
      end
      rise = hresetn_rise_cycle;
      if (first_is_register) begin
        sram_check(weight_words + 41, "after a fabric reset");
      end else begin
        logic [31:0] data;
        read_reg(ADDR_SYMBOLS, data);
      end
      outcome_text = $sformatf("%s first after the release", first_is_register ? "register access" : "SRAM 9 read");
      if (phase != PHASE_ENABLE) begin
        string status_text;
        sweep_check_status(1'b0, fall, rise, "soon after a fabric reset", status_text);
        outcome_text = {outcome_text, ", soon after: ", status_text};
      end

      if (sram_phase) begin
        logic [31:0] data;
        sram_read(phase == PHASE_READ ? weight_words : word, data);
        if (!aborted && error) fail($sformatf("host access at %s %0d answered ERROR", phase_name(phase), offset));
        if (phase == PHASE_WRITE) begin
          if (!aborted && data !== value)
            fail($sformatf("host write answered OKAY before a fabric reset, word %0d reads %h", word, data));
          else if (data !== earlier && data !== value)
            fail($sformatf("host write cut by a fabric reset left word %0d at %h, neither %h nor %h", word, data, earlier, value));
          else models_host_write(word, data, 4'hF);
          outcome_text = {outcome_text, !aborted ? ", host write done before the reset" :
                          data === value ? ", cut host write made" : ", cut host write not made"};
        end else begin
          if (!aborted && rdata !== earlier) fail($sformatf("host read before a fabric reset gives %h, expected %h", rdata, earlier));
          outcome_text = {outcome_text, !aborted ? ", host read done before the reset" : ", host read cut"};
        end
      end
    endtask

    // Host setup and enable before a point, or the host's rewrite after a core reset.
    task automatic sweep_setup();
      host_setup();
      sram_write(weight_words + 40, 32'h0000_0040);
      sram_write(weight_words + 41, 32'h0000_0041);
    endtask

    task automatic sweep_point(input bit core, input int phase, input int offset, input bit long_reset, input int index,
                               inout int performed_error, output bit point_failed);
      int failures_before = failures;
      int compared_before;
      longint fall = 0;
      longint rise = 0;
      string outcome_text = "";
      string status_text = "";
      string where;
      logic [31:0] data;
      logic [31:0] decision;
      // A first pass held behind the symbol end ends later after its first beat.
      int set_limit = (phase == PHASE_HELD) ? pass_slots + 45 : last_set_limit;

      // a clean start: counters and figures cleared, STATUS clear, the decoder enabled
      write_reg(ADDR_PERF_SET, 32'h0);
      write_reg(ADDR_PERF_DECISION, 32'h0);
      write_reg(ADDR_DROPS, 32'h0);
      clear_status(5'b11111);
      status_decided_seen = decided_now();
      status_lost_seen = lost_now();
      sweep_events.delete();
      sweep_changes.delete();
      anchor_time.delete();
      anchor_cycle.delete();
      sweep_stop = 1'b0;
      if (phase != PHASE_ENABLE) enable_decoder(SWEEP_THRESHOLD, host_wshift);
      compared_before = compared;

      fork
        if (phase != PHASE_ENABLE) sweep_traffic(phase);
        begin
          if (core) sweep_core_cut(phase, offset, long_reset, index, fall, outcome_text, performed_error);
          else sweep_fabric_cut(phase, offset, long_reset, index, fall, rise, outcome_text);
        end
      join
      ready_mode = READY_RANDOM;
      where = $sformatf("after a %s reset at %s %0d", core ? "core" : "fabric", phase_name(phase), offset);

      if (core) begin
        check_reg(ADDR_CTRL, 32'h0, '1, where);
        check_reg(ADDR_THRESHOLD, shadow_threshold, '1, where);
        check_reg(ADDR_WSHIFT, shadow_wshift, '1, where);
        sweep_check_status(1'b1, fall, 0, where, status_text);
        check_counters(where);
        check_reg(ADDR_PERF_SET, 32'h0, '1, where);
        read_decision(data, where);
        if (data !== 32'h0) fail($sformatf("PERF_DECISION reads %h %s", data, where));
        sweep_check_sram(fall, where);
        sram_check(weight_words + 40, where);
        sram_check(weight_words + 41, where);
        outcome_text = $sformatf("%0d reports out, %s", compared - compared_before, outcome_text);
        clear_status(5'b11111);
        sweep_setup();
        enable_decoder(SWEEP_THRESHOLD, host_wshift);
      end else begin
        wait_cycle(last_start + sweep_figure + 40);
        if (phase == PHASE_ENABLE) wait_config_taken();
        check_reg(ADDR_CTRL, shadow_ctrl, '1, where);
        check_reg(ADDR_THRESHOLD, 32'h0, '1, where);
        check_reg(ADDR_WSHIFT, 32'h0, '1, where);
        sweep_check_status(1'b0, fall, rise, where, status_text);
        check_counters(where);
        read_reg(ADDR_PERF_SET, data);
        if (phase != PHASE_ENABLE && (data < 200 + slot_surplus || data > set_limit))
          fail($sformatf("PERF_SET %0d %s, outside %0d to %0d", data, where, 200 + slot_surplus, set_limit));
        read_decision(data, where);
        if (phase != PHASE_ENABLE && (data[15:0] < 8 || data[15:0] > 28))
          fail($sformatf("PERF_DECISION %0d %s, outside 8 to 28", data[15:0], where));
        check_sram9(where);
        clear_status(5'b11111);

        // The weights that the sweep's sparse symbols leave are too weak to decode with, so the
        // host disables, rewrites SRAM 9 and enables again, as after a core reset.
        write_config_idle(ADDR_THRESHOLD, SWEEP_THRESHOLD);
        write_config_idle(ADDR_WSHIFT, {16'h0, host_wshift});
        wait_run_done();
        disable_decoder();
        sweep_setup();
        enable_decoder(SWEEP_THRESHOLD, host_wshift);
      end
      status_decided_seen = decided_now();
      status_lost_seen = lost_now();

      // The next symbol decodes, and its reports come with the first set of the one after.
      new_symbols();
      send_symbol(spacing_relaxed);
      flush_reports(spacing_relaxed);
      if (truth.size() == 0 || received.size() < 4) begin
        fail($sformatf("no decided symbol %s", where));
      end else begin
        for (int a = 0; a < 4; a++) begin
          report_t r = received[received.size() - 4 + a];
          if (r.pen != a || !r.present || r.shift != truth[truth.size() - 1].symbol[a])
            fail($sformatf("pen %0d of the symbol %s: %s, sent shift %0d", a, where, report_text(r),
                           truth[truth.size() - 1].symbol[a]));
        end
      end
      check_counters({where, ", next symbol"});
      check_status({where, ", next symbol"});
      read_perf(data, decision);
      wait_run_done();
      disable_decoder();
      if (outcomes.size() > 1) begin
        note($sformatf("%0d configuration outcomes left open %s; the first is kept", outcomes.size(), where));
        while (outcomes.size() > 1) void'(outcomes.pop_back());
      end
      outcomes[0].label = "written";
      point_failed = (failures != failures_before);
      $display("sweep point %0d: %s reset %s at %s %0d: %s, %s, %s", index, core ? "core" : "fabric",
               long_reset ? "long" : "minimum", phase_name(phase), offset, outcome_text, status_text,
               point_failed ? "FAIL" : "pass");
    endtask

    task automatic test_reset_sweep(input bit core);
      int phases[$];
      int offsets[$];
      int points = 0;
      int failed_points = 0;
      int performed_error = 0;
      int index = 0;
      int figure;
      reports_wanted = 8;
      stimulus.noise = 2;
      place_pen(0, 12, 3, 70);
      place_pen(1, 27, 27, 55);
      place_pen(2, 38, 14, 45);
      place_pen(3, 2, 44, 40);
      stimulus.true_timing = '{11, 57, 88, 100};
      for (int a = 0; a < 4; a++) derive_weights(a);
      sweep_setup();

      // the cycles from a lone last set's first beat to its last timing write
      enable_decoder(SWEEP_THRESHOLD, host_wshift);
      new_symbols();
      for (int n = 0; n <= 3; n++) send_kept(n == 0, spacing_relaxed);
      last_set_figure(figure);
      sweep_figure = figure;
      flush_reports(spacing_relaxed);
      wait_run_done();
      disable_decoder();
      note($sformatf("a lone last set ends its last timing write %0d cycles after its first beat", sweep_figure));

      // points: phase and offset (core cycles from an anchor, or fabric cycles where negative
      // or for an enable and an SRAM 9 access)
      begin
        int pass_offsets[4] = '{5, 60, 150, 200};
        int end_backs[8] = '{40, 24, 14, 8, 4, 2, 0, -3};
        int overwrite_offsets[6] = '{5, 100, 200, 300, 450, 580};
        int drain_offsets[5] = '{-40, 1, 2, 3, 5};
        int update_offsets[5] = '{-2, sweep_figure - 2, sweep_figure + 1, sweep_figure + 3, sweep_figure + 6};
        int enable_offsets[8] = '{0, 1, 2, 3, 5, 8, 12, 20};
        int held_offsets[5] = '{sweep_figure - 30, sweep_figure - 10, sweep_figure - 1, sweep_figure + 2, sweep_figure + 5};
        int access_offsets[8] = '{0, 1, 2, 3, 4, 5, 6, 8};
        foreach (pass_offsets[i]) begin phases.push_back(PHASE_PASS); offsets.push_back(pass_offsets[i]); end
        foreach (end_backs[i]) begin phases.push_back(PHASE_END); offsets.push_back(sweep_figure - end_backs[i]); end
        foreach (overwrite_offsets[i]) begin phases.push_back(PHASE_OVERWRITE); offsets.push_back(overwrite_offsets[i] + slot_surplus); end
        foreach (drain_offsets[i]) begin phases.push_back(PHASE_DRAIN); offsets.push_back(drain_offsets[i]); end
        foreach (update_offsets[i]) begin phases.push_back(PHASE_UPDATE); offsets.push_back(update_offsets[i]); end
        foreach (enable_offsets[i]) begin phases.push_back(PHASE_ENABLE); offsets.push_back(enable_offsets[i]); end
        // Below eight lanes the sample rate holds each symbol's first pass for the symbol end.
        if (lanes < 8)
          foreach (held_offsets[i]) begin phases.push_back(PHASE_HELD); offsets.push_back(held_offsets[i]); end
        foreach (access_offsets[i]) begin phases.push_back(PHASE_READ); offsets.push_back(access_offsets[i]); end
        foreach (access_offsets[i]) begin phases.push_back(PHASE_WRITE); offsets.push_back(access_offsets[i]); end
      end

      for (int length = 0; length < 2; length++) begin
        foreach (phases[i]) begin
          bit point_failed;
          index++;
          if ((index - 1) % sweep_step != 0) continue;
          sweep_point(core, phases[i], offsets[i], length == 1, index, performed_error, point_failed);
          points++;
          if (point_failed) failed_points++;
        end
      end
      if (core) begin
        note($sformatf("%0d host writes answered ERROR were made before the reset cleared their acknowledge",
                       performed_error));
        note($sformatf("%0d STATUS streams read CORE_READY low first with CORE_RESET still clear", status_first_clear));
      end
      $display("sweep: %s reset, %0d points, %0d failed", core ? "core" : "fabric", points, failed_points);
      if (points == 0) fail("the sweep ran no point");
    endtask
  endclass

  bench_procedures bench = new;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Both resets fall after time zero, so that the asynchronous clears act before the first
  // clock edge whatever state the registers start in.
  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // The fabric clock starts at an odd offset so that its phase against clk drifts.
  initial begin
    #3.7;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end
  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hresetn) hresetn_rise_cycle = clk_cycle;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      report_stalled <= 1'b0;
      reset_clk_edges <= reset_clk_edges + 1;
      if (reset_clk_edges > 0 && rpt_valid !== 1'b0) bench.fail("rpt_valid not low during core reset");
    end else begin
      reset_clk_edges <= 0;
      if (!core_in_reset && $isunknown(rpt_valid)) bench.fail("rpt_valid unknown");
      if (report_stalled && (rpt_valid !== 1'b1 || rpt_data !== report_held))
        bench.fail("report withdrawn or changed while rpt_ready was low");
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) bench.take_report(rpt_data);
      report_stalled <= (rpt_valid === 1'b1) && (rpt_ready !== 1'b1);
      report_held <= rpt_data;
    end
    case (ready_mode)
      READY_LOW:  rpt_ready <= 1'b0;
      READY_HIGH: rpt_ready <= 1'b1;
      default:    rpt_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      bus_data_phase <= 1'b0;
      bus_error_first <= 1'b0;
      fabric_reset_edges <= fabric_reset_edges + 1;
      if (fabric_reset_edges > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) bench.fail("hreadyout low or hresp high during fabric reset");
        if (irq !== 1'b0) bench.fail("irq not low during fabric reset");
      end
    end else begin
      fabric_reset_edges <= 0;
      if ($isunknown({hreadyout, hresp, irq})) bench.fail("hreadyout, hresp or irq unknown");
      if (!bus_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        bench.fail($sformatf("response outside a data phase (hreadyout %b hresp %b)", hreadyout, hresp));
      if (bus_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        bench.fail("ERROR response not completed in its second cycle");
      if (!bus_error_first && hresp === 1'b1 && hreadyout === 1'b1)
        bench.fail("ERROR response without its first cycle");
      bus_error_first <= (hresp === 1'b1 && hreadyout === 1'b0);
      bus_data_phase <= (bus_data_phase && hreadyout !== 1'b1) || (hsel && htrans[1] && hready);
      if (hclk_cycle >= irq_expect_from) begin
        if (irq_expect == 1 && irq !== 1'b0) bench.fail("irq high where no enabled status bit is set");
        if (irq_expect == 2 && irq !== 1'b1) bench.fail("irq low while an enabled status bit is set");
      end
    end
  end

  // PIN DRIVERS
  // Only module processes write the design's inputs: in Verilator a write from a class method
  // does not wake the design's combinational logic until the next clock edge. Inputs change
  // 1 ns after a rising edge, and outputs are sampled at the falling edge before the rising
  // edge that takes them.
  task automatic hclk_step();
    @(posedge hclk);
    #1;
  endtask

  task automatic clk_step();
    @(posedge clk);
    #1;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'($urandom);
    hsize = 3'd2;
  endtask

  task automatic bus_address(logic [11:0] addr, bit write, logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  // One transfer. Lanes outside it carry random data, which the slave must ignore.
  task automatic drive_single();
    logic [31:0] on = bench.byte_mask_bits(bench.lane_mask(transfer_addr[1:0], transfer_size));
    bit taken;
    bit done;
    transfer_error = 1'b0;
    transfer_waits = 0;
    transfer_aborted = 1'b0;
    transfer_rdata = '0;
    hclk_step();
    if (transfer_release) hresetn = 1'b1;
    while (hresetn !== 1'b1) hclk_step();
    bus_address(transfer_addr, transfer_write, transfer_size);
    do begin
      @(negedge hclk);
      taken = (hready === 1'b1) && (hresetn === 1'b1);
      hclk_step();
      if (hresetn !== 1'b1) begin
        bus_idle();
        transfer_aborted = 1'b1;
        return;
      end
    end while (!taken);
    bus_idle();
    hwdata = transfer_write ? ((transfer_wdata & on) | ($urandom & ~on)) : $urandom;
    do begin
      @(negedge hclk);
      done = (hreadyout === 1'b1);
      transfer_rdata = hrdata;
      transfer_error = hresp;
      hclk_step();
      if (hresetn !== 1'b1) begin
        transfer_aborted = 1'b1;
        return;
      end
      if (!done) transfer_waits++;
      if (transfer_waits > AHB_WAIT_LIMIT) begin
        bench.fail($sformatf("data phase at %h never completed", transfer_addr));
        transfer_aborted = 1'b1;
        return;
      end
    end while (!done);
  endtask

  task automatic drive_sequence();
    int issued = 0;
    int done = 0;
    int waits = 0;
    bit ready;
    sequence_rdatas = {};
    sequence_errors = {};
    hclk_step();
    while (hresetn !== 1'b1) hclk_step();
    bus_address(sequence_addrs[0], sequence_writes[0], 3'd2);
    forever begin
      @(negedge hclk);
      ready = (hready === 1'b1);
      if (!ready) waits++;
      if (ready && done < issued) begin
        sequence_rdatas.push_back(hrdata);
        sequence_errors.push_back(hresp);
        done++;
      end
      hclk_step();
      if (hresetn !== 1'b1) begin
        bus_idle();
        bench.fail("fabric reset during a pipelined sequence");
        return;
      end
      if (ready) begin
        if (issued == sequence_addrs.size()) break;
        hwdata = sequence_writes[issued] ? sequence_datas[issued] : $urandom;
        issued++;
        if (issued < sequence_addrs.size()) bus_address(sequence_addrs[issued], sequence_writes[issued], 3'd2);
        else bus_idle();
      end else if (waits > AHB_WAIT_LIMIT) begin
        bench.fail("pipelined sequence never completed");
        bus_idle();
        return;
      end
    end
  endtask

  // A write held off by another slave's hready and dropped before it is taken, then IDLE and
  // BUSY transfers; the slave must take none of them.
  task automatic drive_untaken();
    hclk_step();
    other_stall = 1'b1;
    bus_address(ADDR_IRQ_ENABLE, 1'b1, 3'd2);
    repeat (3) hclk_step();
    other_stall = 1'b0;
    bus_idle();
    hwdata = 32'hF;
    hclk_step();
    hsel = 1'b1;
    haddr = ADDR_IRQ_ENABLE;
    hwrite = 1'b1;
    htrans = 2'b00;
    hclk_step();
    htrans = 2'b01;
    hclk_step();
    bus_idle();
    repeat (2) hclk_step();
  endtask

  task automatic watch_put(int which);
    if (which == 3) bus_address(ADDR_STATUS, 1'b0, 3'd2);
    else bus_address(watch_addr[which], watch_write[which], 3'd2);
  endtask

  // The next address goes on the bus at the falling edge, once the STATUS read in its data phase
  // has shown CORE_READY, so that the access samples the same CORE_READY as that read.
  task automatic drive_watch();
    int state;                  // 0 lead, 1 waiting for CORE_READY low, 2 waiting for it high, 3 done
    int current = -1;           // in the data phase: an access, 3 a STATUS read, -1 none
    int next;
    int cycles = 0;
    bit ready;
    watch_status = {};
    watch_seen = "";
    watch_lead_ns = 0.0;
    foreach (watch_done[i]) begin
      watch_done[i] = 1'b0;
      watch_error[i] = 1'b0;
      watch_rdata[i] = '0;
      watch_waits[i] = 0;
    end
    hclk_step();
    while (hresetn !== 1'b1) hclk_step();
    state = watch_use[WATCH_LEAD] ? 0 : 1;
    next = watch_use[WATCH_LEAD] ? WATCH_LEAD : 3;
    watch_put(next);
    forever begin
      @(negedge hclk);
      ready = (hready === 1'b1);
      if (!ready && current >= 0 && current < 3) watch_waits[current]++;
      if (ready && current == 3) begin
        watch_status.push_back(hrdata);
        watch_seen = {watch_seen, hrdata[CORE_READY] ? "1" : "0"};
        if (state == 1 && hrdata[CORE_READY] === 1'b0) begin
          state = 2;
          if (watch_use[WATCH_LOW]) begin
            next = WATCH_LOW;
            watch_put(next);
          end
        end else if ((state == 2 || (state == 1 && watch_error[WATCH_LEAD])) && hrdata[CORE_READY] === 1'b1) begin
          state = 3;
          next = WATCH_HIGH;
          watch_put(next);
        end
      end else if (ready && current >= 0) begin
        watch_rdata[current] = hrdata;
        watch_error[current] = hresp;
        watch_done[current] = 1'b1;
        if (current == WATCH_LEAD) state = 1;
      end
      hclk_step();
      if (hresetn !== 1'b1) begin
        bus_idle();
        bench.fail("fabric reset during a STATUS stream");
        return;
      end
      if (ready) begin
        current = next;
        if (current == WATCH_LEAD) watch_lead_ns = $realtime - 1.0;
        hwdata = (current >= 0 && current < 3 && watch_write[current]) ? watch_wdata[current] : $urandom;
        if (current == -1) break;
        if (watch_done[WATCH_HIGH] || current == WATCH_HIGH) begin
          next = -1;
          bus_idle();
        end else begin
          next = 3;
          watch_put(next);
        end
      end
      if (++cycles > 3000) begin
        bench.fail($sformatf("STATUS stream across a core reset never ended (CORE_READY %s)", watch_seen));
        bus_idle();
        return;
      end
    end
  endtask

  initial forever begin
    wait (transfer_request);
    case (transfer_job)
      BUS_SEQUENCE: drive_sequence();
      BUS_UNTAKEN:  drive_untaken();
      BUS_WATCH:    drive_watch();
      default: begin
        drive_single();
        if (transfer_expect != 3) bench.judge_transfer();
      end
    endcase
    transfer_request = 1'b0;
  end

  task automatic sample_idle();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_sym = 1'b0;
    smp_data = bench.random_data();
  endtask

  task automatic drive_beats();
    for (int b = 0; b < beat_count; b++) begin
      clk_step();
      if (b == 0) begin
        last_start = clk_cycle;
        last_start_time = $realtime;
        if (release_core_at_beat) begin
          rst_n = 1'b1;
          release_core_at_beat = 1'b0;
        end
      end
      smp_valid = 1'b1;
      smp_first = (b == 0);
      smp_sym = beat_sym && (b == 0);
      smp_data = (b < 6) ? bench.beat_data(beat_samples, b) : bench.random_data();
    end
    if (beat_trail) begin
      clk_step();
      sample_idle();
    end
  endtask

  // A beat outside any set, then smp_sym without smp_first.
  task automatic drive_stray();
    clk_step();
    smp_valid = 1'b1;
    smp_first = 1'b0;
    smp_sym = set_sym;
    smp_data = bench.random_data();
    clk_step();
    sample_idle();
    clk_step();
    smp_sym = 1'b1;
    clk_step();
    sample_idle();
  endtask

  initial forever begin
    wait (set_request);
    if (set_job == SET_STRAY) begin
      drive_stray();
    end else begin
      bench.prepare_set();
      drive_beats();
      bench.account_set();
    end
    set_request = 1'b0;
  end

  // Resets are asserted at odd points of the cycle; the fabric reset is released in step with
  // hclk, as the fabric does.
  initial forever begin
    wait (reset_request);
    case (reset_job)
      RESET_CORE: begin
        @(posedge hclk);
        #1.3 rst_n = 1'b0;
      end
      RELEASE_CORE: begin
        @(posedge clk);
        #2.1 rst_n = 1'b1;
      end
      RESET_FABRIC: begin
        @(posedge hclk);
        #4.2 hresetn = 1'b0;
      end
      RESET_CORE_AT: begin
        if (reset_time_ns > $realtime) #(reset_time_ns - $realtime);
        rst_n = 1'b0;
      end
      RESET_FABRIC_AFTER: begin
        #(reset_delay_ns) hresetn = 1'b0;
      end
      RESET_CORE_PULSE: begin
        if (reset_time_ns > $realtime) #(reset_time_ns - $realtime);
        rst_n = 1'b0;
        #(reset_width_ns) rst_n = 1'b1;
      end
      RESET_FABRIC_AT: begin
        if (reset_time_ns > $realtime) #(reset_time_ns - $realtime);
        hresetn = 1'b0;
      end
      RELEASE_FABRIC: begin
        hclk_step();
        hresetn = 1'b1;
      end
      TEST_MODE_ON: begin
        clk_step();
        test_mode = 1'b1;
      end
      TEST_MODE_OFF: begin
        clk_step();
        test_mode = 1'b0;
      end
      default: begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (10) @(posedge hclk);
        hclk_step();
        hresetn = 1'b1;
        #5.3 rst_n = 1'b1;
      end
    endcase
    reset_request = 1'b0;
  end

  initial begin
    static longint limit_ns = 20_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns);
    bench.fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("spacing=%d", spacing_wanted));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    strict = $test$plusargs("strict");
    begin
      string stepping_name = DEFAULT_STEPPING;
      void'($value$plusargs("stepping=%s", stepping_name));
      if (stepping_name != "A" && stepping_name != "B") bench.fail($sformatf("unknown stepping %s", stepping_name));
      stepping_b = (stepping_name == "B");
      $display("bench %s: stepping %s", test_name, stepping_b ? "B" : "A");
    end
    bench.start_bench();
    case (test_name)
      "workload":  if (lanes == 8) bench.test_workload(); else bench.test_sustained();
      "crosstalk": bench.test_crosstalk();
      "tracking":  bench.test_tracking();
      "acquisition": bench.test_acquisition();
      "edges":     bench.test_edges();
      "fifo":      bench.test_fifo();
      "framing":   bench.test_framing();
      "host":      bench.test_host();
      "resets":    bench.test_resets();
      "config":    bench.test_config();
      "stepping":  bench.test_stepping();
      "derivative": bench.test_derivative();
      "core-reset-sweep":   bench.test_reset_sweep(1'b1);
      "fabric-reset-sweep": bench.test_reset_sweep(1'b0);
      default:     bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
