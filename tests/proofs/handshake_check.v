// Host interface under free clocks, resets, AHB master and core answers, with one property as bad.
module handshake_check #(
  parameter PROPERTY = 0,
  parameter ANSWER_LIMIT = 4,     // core answers within this many clk edges
  parameter ACCESS_BOUND = 64,    // hclk edges from acc_req rising to the answer
  parameter WAIT_BOUND = 64,      // hclk edges of one wait state
  parameter EVENT_BOUND = 16,     // hclk edges from an event to its STATUS bit
  parameter CLK_RUN_MIN = 0,      // clk edges from one hclk edge up to the next
  parameter CLK_RUN_MAX = 4,
  parameter HCLK_RUN_MIN = 0,     // hclk edges from one clk edge up to the next
  parameter HCLK_RUN_MAX = 4,
  parameter FABRIC_RESETS = 1,    // 0 keeps the fabric reset to the first one
  parameter CORE_RESETS = 1,      // 0 keeps the core reset to the first one
  parameter FABRIC_AFTER_CORE = 0, // 1 releases the fabric reset only while the core is out of reset
  parameter CLK_PERIOD = 0,       // steps a period in the fixed ratio mode, 0 for free clocks
  parameter HCLK_PERIOD = 0,
  parameter EVENT_QUIET = 0,      // events before this many edges of each clock after a reset are exempt
  parameter EVENT_SETTLE = 0,     // 1 exempts events until the seen bit has settled after a reset,
                                  // 2 also those in the three clk edges after a flip has arrived
  parameter FABRIC_QUIET = 0      // fabric reset ends only with the core this many clk edges out of reset
) (
  input         clk_free,
  input         hclk_free,
  input         hclk_start,
  input         core_reset_request_n,
  input         fabric_reset_request_n,
  input         master_sel,
  input  [11:0] master_addr,
  input  [1:0]  master_trans,
  input         master_write,
  input  [2:0]  master_size,
  input  [4:0]  master_wdata,
  input         other_ready,
  input         answer_now,
  input         answer_error,
  input  [1:0]  read_data,
  input         taken_now,
  input  [3:0]  events_now,
  output        bad,
  output [52:0] trace
);

  // PROPERTY NUMBERS
  localparam P1 = 0;
  localparam P1_FULL = 1;
  localparam P1_FULL_EXCEPT = 2;
  localparam P2 = 3;
  localparam P2_WAIT = 4;
  localparam P3 = 5;
  localparam HOLD_ACCESS = 6;
  localparam HOLD_CONFIG = 7;
  localparam HOLD_READ = 8;
  localparam CONFIG_STALE = 9;
  localparam ANSWER_OWN = 10;
  localparam P1_RULE = 11;
  localparam P1_ERROR = 12;
  localparam NO_SPURIOUS = 13;
  localparam REACH_PERFORMED = 20;
  localparam REACH_RESET_ERROR = 21;
  localparam REACH_EVENT = 22;
  localparam REACH_BEGUN_RESET = 23;
  localparam REACH_BEGUN = 24;
  localparam REACH_FABRIC_RESET = 25;

  // FIXED RATIO MODE
  // Both clocks run at fixed periods, counted in steps, and hclk starts at a free step, which
  // gives it any phase against clk.
  reg  [6:0] clk_phase;
  reg  [6:0] hclk_phase;
  reg        hclk_running;
  wire       clk;
  wire       hclk;

  assign clk = (CLK_PERIOD == 0) ? clk_free : (clk_phase >= CLK_PERIOD / 2);
  assign hclk = (HCLK_PERIOD == 0) ? hclk_free : hclk_running & (hclk_phase >= HCLK_PERIOD / 2);

  always @($global_clock) begin
    clk_phase <= (clk_phase == CLK_PERIOD - 1) ? 7'd0 : clk_phase + 7'd1;
    hclk_running <= hclk_running | hclk_start;
    if (hclk_running) hclk_phase <= (hclk_phase == HCLK_PERIOD - 1) ? 7'd0 : hclk_phase + 7'd1;
  end

  // CLOCK EDGES
  reg clk_past;
  reg hclk_past;
  wire clk_edge = clk & ~clk_past;
  wire hclk_edge = hclk & ~hclk_past;

  always @($global_clock) begin
    clk_past <= clk;
    hclk_past <= hclk;
  end

  // RATIO OF THE CLOCKS
  // From one edge of a clock up to its next edge, the other clock may give at most four edges,
  // counting one that falls together with the first edge and not one with the second. Narrower
  // limits hold the ratio in a band for a sweep.
  reg [2:0] hclk_run;
  reg [2:0] clk_run;
  reg       broken;
  wire      legal;

  assign legal = ~(hclk_edge & ~clk_edge & (hclk_run == HCLK_RUN_MAX)) & ~(clk_edge & ~hclk_edge & (clk_run == CLK_RUN_MAX))
               & ~(hclk_edge & (clk_run < CLK_RUN_MIN)) & ~(clk_edge & (hclk_run < HCLK_RUN_MIN));

  always @($global_clock) begin
    if (clk_edge) hclk_run <= {2'd0, hclk_edge};
    else if (hclk_edge) hclk_run <= hclk_run + 3'd1;
    if (hclk_edge) clk_run <= {2'd0, clk_edge};
    else if (clk_edge) clk_run <= clk_run + 3'd1;
    broken <= broken | ~legal;
  end

  // RESETS
  // Each reset falls at any step and rises at any step once it has been low for three edges of
  // both clocks, counting only edges strictly inside the low time.
  reg       rst_n_past;
  reg [1:0] core_clk_count;
  reg [1:0] core_hclk_count;
  reg       hresetn_past;
  reg [1:0] fabric_clk_count;
  reg [1:0] fabric_hclk_count;
  wire      rst_n;
  wire      hresetn;

  reg core_running = 1'b0;

  always @($global_clock) core_running <= core_running | (rst_n & (CORE_RESETS == 0));

  assign rst_n = (core_reset_request_n | core_running) & (rst_n_past | ((core_clk_count == 2'd3) & (core_hclk_count == 2'd3)));
  reg       fabric_started = 1'b0;
  reg [3:0] core_up;

  always @($global_clock) begin
    fabric_started <= fabric_started | (hresetn & (FABRIC_RESETS == 0));
    if (!core_rst_n) core_up <= 4'd0;
    else if (clk_edge && core_up != 4'd15) core_up <= core_up + 4'd1;
  end

  assign hresetn = (fabric_reset_request_n | fabric_started)
                 & (hresetn_past | ((fabric_clk_count == 2'd3) & (fabric_hclk_count == 2'd3) & (core_rst_n | (FABRIC_AFTER_CORE == 0)) & (core_up >= FABRIC_QUIET)));

  always @($global_clock) begin
    rst_n_past <= rst_n;
    hresetn_past <= hresetn;
    if (rst_n) begin
      core_clk_count <= 2'd0;
      core_hclk_count <= 2'd0;
    end else begin
      if (clk_edge && core_clk_count != 2'd3) core_clk_count <= core_clk_count + 2'd1;
      if (hclk_edge && core_hclk_count != 2'd3) core_hclk_count <= core_hclk_count + 2'd1;
    end
    if (hresetn) begin
      fabric_clk_count <= 2'd0;
      fabric_hclk_count <= 2'd0;
    end else begin
      if (clk_edge && fabric_clk_count != 2'd3) fabric_clk_count <= fabric_clk_count + 2'd1;
      if (hclk_edge && fabric_hclk_count != 2'd3) fabric_hclk_count <= fabric_hclk_count + 2'd1;
    end
  end

  // UNIT
  wire        core_rst_n;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire        cfg_request;
  wire        cfg_hold_enable;
  wire [31:0] cfg_hold_threshold;
  wire [15:0] cfg_hold_wshift;
  reg         cfg_taken;
  wire        acc_request;
  wire        acc_write;
  wire [9:0]  acc_addr;
  wire [31:0] acc_wdata;
  wire [3:0]  acc_mask;
  reg         acc_done;
  reg  [1:0]  acc_rdata;
  reg         acc_error;
  reg  [3:0]  events;
  wire        core_take;
  wire        core_ready;
  wire        acc_req;
  wire        acc_hold_write;
  wire [9:0]  acc_hold_addr;
  wire [3:0]  acc_hold_mask;
  wire [31:0] acc_hold_wdata;
  wire        acc_ack_okay;
  wire [31:0] read_hold_data;
  wire        cfg_req;
  wire        cfg_load;
  wire [4:0]  status_events;
  wire [3:0]  event_arm;
  wire [17:0] inner;

  reg         hsel;
  reg  [11:0] address;
  reg  [1:0]  htrans;
  reg         hwrite;
  reg  [2:0]  hsize;
  reg  [4:0]  hwdata;
  reg         ours;
  reg         other_ready_q;
  wire [11:0] haddr;
  wire        hready;

  sdd_ahb_probe u_unit (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             ({27'd0, hwdata}),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .cfg_request        (cfg_request),
    .cfg_hold_enable    (cfg_hold_enable),
    .cfg_hold_threshold (cfg_hold_threshold),
    .cfg_hold_wshift    (cfg_hold_wshift),
    .cfg_taken          (cfg_taken),
    .acc_request        (acc_request),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_mask           (acc_mask),
    .acc_done           (acc_done),
    .acc_rdata          ({30'd0, acc_rdata}),
    .acc_error          (acc_error),
    .events             (events),
    .core_take          (core_take),
    .core_ready         (core_ready),
    .acc_req            (acc_req),
    .acc_hold_write     (acc_hold_write),
    .acc_hold_addr      (acc_hold_addr),
    .acc_hold_mask      (acc_hold_mask),
    .acc_hold_wdata     (acc_hold_wdata),
    .acc_ack_okay       (acc_ack_okay),
    .read_hold_data     (read_hold_data),
    .cfg_req            (cfg_req),
    .cfg_load           (cfg_load),
    .status_events      (status_events),
    .event_arm          (event_arm),
    .inner              (inner)
  );

  // AHB MASTER
  // Address, control and write data change only at hclk edges. The bus's hready comes from the
  // unit during its own data phases and from another slave otherwise. Address bit 2 of a core
  // space transfer is the tag of the one watched access, so it may be 1 for one core access only.
  reg  tag_used;
  wire core_space = (address[11:4] == 8'h02) | (address[11:10] == 2'b01);

  assign haddr = {address[11:3], address[2] & ~(core_space & (tag_used | acc_hold_addr[0])), address[1:0]};
  assign hready = ours ? hreadyout : other_ready_q;

  always @(posedge hclk) begin
    hsel <= master_sel;
    address <= master_addr;
    htrans <= master_trans;
    hwrite <= master_write;
    hsize <= master_size;
    hwdata <= master_wdata;
    other_ready_q <= other_ready;
  end

  always @($global_clock) tag_used <= tag_used | acc_hold_addr[0];

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) ours <= 1'b0;
    else if (hready) ours <= hsel;
  end

  // CORE ANSWERS
  // An access is answered once, from the edge that takes acc_request up to ANSWER_LIMIT edges
  // after it, with ERROR or not. Configuration takes, events and read data are free.
  reg       answer_pending;
  reg [2:0] answer_age;
  wire      answer_open = acc_request | answer_pending;
  wire      answer = answer_open & (answer_now | (answer_age == ANSWER_LIMIT - 1));

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_pending <= 1'b0;
      answer_age <= 3'd0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      cfg_taken <= 1'b0;
      events <= 4'd0;
      acc_rdata <= 2'd0;
    end else begin
      answer_pending <= answer_open & ~answer;
      answer_age <= (answer_open & ~answer) ? answer_age + 3'd1 : 3'd0;
      acc_done <= answer;
      acc_error <= answer & answer_error;
      cfg_taken <= cfg_request & taken_now;
      events <= events_now;
      acc_rdata <= read_data;
    end
  end

  // STEP HISTORY
  reg        acc_req_past;
  reg        hresp_past;
  reg        hreadyout_past;
  reg        tag_held_past;
  reg        cfg_load_past;
  reg        cfg_req_past;
  reg        acc_ack_okay_past;
  reg [3:0]  events_past;
  reg        core_rst_n_past;
  reg [46:0] access_hold_past;
  reg [48:0] config_hold_past;
  reg [31:0] read_hold_past;
  wire       tag_held = acc_hold_addr[0];
  wire [46:0] access_hold = {acc_hold_write, acc_hold_addr, acc_hold_mask, acc_hold_wdata};
  wire [48:0] config_hold = {cfg_hold_enable, cfg_hold_threshold, cfg_hold_wshift};

  always @($global_clock) begin
    acc_req_past <= acc_req;
    hresp_past <= hresp;
    hreadyout_past <= hreadyout;
    tag_held_past <= tag_held;
    cfg_load_past <= cfg_load;
    cfg_req_past <= cfg_req;
    acc_ack_okay_past <= acc_ack_okay;
    events_past <= events;
    core_rst_n_past <= core_rst_n;
    access_hold_past <= access_hold;
    config_hold_past <= config_hold;
    read_hold_past <= read_hold_data;
  end

  // WATCHED ACCESS
  // The watched access is in flight from its take until it is answered or a fabric reset comes.
  // The hold registers have no reset and also load at an edge that the fabric reset still holds,
  // so a take counts only where the host side leaves its idle state with it.
  // It is begun when the core raises acc_request with the tag in acc_addr, and performed when
  // such a begin is answered without acc_error or cut by a core reset.
  wire tag_take = tag_held & ~tag_held_past & hresetn_past & ~hreadyout;
  wire error_answer = hresp & ~hresp_past & hresetn;
  wire okay_answer = hreadyout & ~hreadyout_past & ~hresp & hresetn;
  wire tag_begin = acc_request & acc_addr[0];

  reg  in_flight;
  reg  raised;
  reg  doomed_a;
  reg  doomed_b;
  reg  begun_after_b;
  reg  tag_error;
  reg  tag_okay;
  reg  begun;
  reg  in_core;
  reg  performed;
  reg  core_answered_okay;
  reg  core_answered_error;
  reg  reset_after_begin;
  reg  excepted;
  reg  reset_in_flight;

  wire in_flight_now = (in_flight | tag_take) & hresetn;
  wire raised_now = raised | (acc_req & ~acc_req_past & tag_held);
  wire tag_error_now = tag_error | (in_flight & error_answer);
  wire tag_okay_now = tag_okay | (in_flight & okay_answer);
  wire performed_now = performed | (in_core & ((acc_done & ~acc_error) | ~core_rst_n));
  wire excepted_now = tag_error ? excepted : reset_after_begin;

  always @($global_clock) begin
    in_flight <= in_flight_now & ~error_answer & ~okay_answer;
    raised <= raised_now;
    doomed_a <= doomed_a | (raised_now & ~core_rst_n);
    doomed_b <= doomed_b | (in_flight_now & ~core_rst_n);
    reset_in_flight <= reset_in_flight | (in_flight_now & (~core_rst_n | ~core_ready));
    begun_after_b <= begun_after_b | (doomed_b & tag_begin);
    tag_error <= tag_error_now;
    tag_okay <= tag_okay_now;
    begun <= begun | tag_begin;
    in_core <= (in_core & ~acc_done & core_rst_n) | tag_begin;
    performed <= performed_now;
    core_answered_okay <= core_answered_okay | (in_core & acc_done & ~acc_error);
    core_answered_error <= core_answered_error | (in_core & acc_done & acc_error);
    reset_after_begin <= reset_after_begin | ((begun | tag_begin) & ~core_rst_n);
    excepted <= excepted_now;
  end

  wire p1_rule_bad = doomed_a & tag_begin;
  wire p1_error_bad = tag_error_now & (begun_after_b | (doomed_b & tag_begin));
  wire p1_bad = p1_rule_bad | p1_error_bad;
  wire p1_full_bad = tag_error_now & performed_now;
  wire p1_full_except_bad = p1_full_bad & ~excepted_now;
  wire answer_bad = (tag_okay_now & ~core_answered_okay)
                  | (tag_error_now & ~core_answered_error & ~reset_in_flight & ~(in_flight & (~core_rst_n | ~core_ready)));

  // ACCESS TIME
  reg [6:0] access_age;
  reg [6:0] wait_age;

  always @($global_clock) begin
    if (!acc_req) access_age <= 7'd0;
    else if (hclk_edge && access_age != 7'd127) access_age <= access_age + 7'd1;
    if (hreadyout || !hresetn) wait_age <= 7'd0;
    else if (hclk_edge && wait_age != 7'd127) wait_age <= wait_age + 7'd1;
  end

  // EVENTS
  // An event of kind 0 counts when the core's edge takes it with both resets high, once both
  // resets have been high for EVENT_QUIET edges of each clock, counting only edges that the flops
  // take (the reset was high in the step before). It is shown once the STATUS bit
  // reads 1 at its step or later, and a reset in between drops it. A host clear after that is the
  // usual race of a write-one-to-clear bit and is not counted.
  reg       event_pending;
  reg [6:0] event_age;
  reg [3:0] quiet_clk;
  reg [3:0] quiet_hclk;
  wire      event_quiet = (quiet_clk >= EVENT_QUIET) & (quiet_hclk >= EVENT_QUIET);
  reg       event_unsettled;
  reg [1:0] settle_count;
  wire      event_confirming = (inner[4] == inner[7]) & (settle_count != 2'd3);
  wire      event_settled = (~event_unsettled | (EVENT_SETTLE == 0)) & (~event_confirming | (EVENT_SETTLE < 2));
  wire      event_now = clk_edge & events_past[0] & core_rst_n_past & core_rst_n & hresetn_past & hresetn
                      & event_quiet & event_settled;
  wire      event_dropped = ~core_rst_n | ~hresetn;

  // SETTLING AFTER A RESET
  // After a reset of either side, or an exempt event, the next flip of the toggle may be one that
  // the host side does not report. The seen bit has settled once it has equalled the toggle at
  // three clk edges in a row.
  always @($global_clock) begin
    if (!core_rst_n || !hresetn || (clk_edge && events_past[0] && !event_quiet)) begin
      event_unsettled <= 1'b1;
      settle_count <= 2'd0;
    end else if (inner[4] != inner[7]) begin
      settle_count <= 2'd0;
    end else if (clk_edge) begin
      if (settle_count == 2'd2) event_unsettled <= 1'b0;
      settle_count <= settle_count + {1'b0, settle_count != 2'd3};
    end
  end

  always @($global_clock) begin
    if (!core_rst_n || !hresetn) begin
      quiet_clk <= 4'd0;
      quiet_hclk <= 4'd0;
    end else if (core_rst_n_past && hresetn_past) begin
      if (clk_edge && quiet_clk != 4'd15) quiet_clk <= quiet_clk + 4'd1;
      if (hclk_edge && quiet_hclk != 4'd15) quiet_hclk <= quiet_hclk + 4'd1;
    end
  end
  wire      event_shown = status_events[0];
  reg       event_seen_ever;

  always @($global_clock) begin
    event_pending <= (event_pending | event_now) & ~event_shown & ~event_dropped;
    if (!event_pending) event_age <= 7'd0;
    else if (hclk_edge && event_age != 7'd127) event_age <= event_age + 7'd1;
    event_seen_ever <= event_seen_ever | (event_pending & event_shown & ~event_dropped);
  end

  // SPURIOUS EVENTS
  // Each rise of the STATUS bit needs an event of kind 0 that the core took and that no earlier
  // rise has used, counted across both resets. The count saturates at 7, far above the two
  // events that can wait in the core or on the way for one kind.
  reg [2:0] event_credit;
  reg       status_past;
  wire      event_taken = clk_edge & events_past[0] & core_rst_n_past & core_rst_n;
  wire      status_rise = status_events[0] & ~status_past;
  wire      spurious_bad = status_rise & (event_credit == 3'd0);

  always @($global_clock) begin
    status_past <= status_events[0];
    event_credit <= event_credit + {2'b0, event_taken & (event_credit != 3'd7)}
                  - {2'b0, status_rise & (event_credit != 3'd0)};
  end

  // HOLD REGISTER CHECKS
  // The three crossing assertions of the unit: at each edge of their clock, outside reset, held
  // data sampled while the request or acknowledge is high equals its sample at the previous edge.
  reg [46:0] access_hold_tick;
  reg [48:0] config_hold_tick;
  reg [31:0] read_hold_tick;

  always @($global_clock) begin
    if (hclk_edge) begin
      access_hold_tick <= access_hold_past;
      config_hold_tick <= config_hold_past;
    end
    if (clk_edge) read_hold_tick <= read_hold_past;
  end

  wire hold_access_bad = hclk_edge & hresetn & acc_req_past & (access_hold_past != access_hold_tick);
  wire hold_config_bad = hclk_edge & hresetn & cfg_req_past & (config_hold_past != config_hold_tick);
  wire hold_read_bad = clk_edge & core_rst_n & acc_ack_okay_past & (read_hold_past != read_hold_tick);

  // CONFIGURATION COPY
  // A hold copy loaded before a core reset ended is stale, and the core must never be asked to
  // take it.
  reg  config_stale;
  wire config_load_now = hclk_edge & cfg_load_past & hresetn;

  always @($global_clock) begin
    config_stale <= (config_stale & ~(config_load_now & core_rst_n)) | ~core_rst_n;
  end

  wire config_bad = cfg_request & config_stale & ~(config_load_now & core_rst_n);

  // SELECTED PROPERTY
  reg violation;

  always @* begin
    case (PROPERTY)
      P1:                violation = p1_bad;
      P1_RULE:           violation = p1_rule_bad;
      P1_ERROR:          violation = p1_error_bad;
      P1_FULL:           violation = p1_full_bad;
      P1_FULL_EXCEPT:    violation = p1_full_except_bad;
      P2:                violation = access_age > ACCESS_BOUND;
      P2_WAIT:           violation = wait_age > WAIT_BOUND;
      P3:                violation = event_pending & event_age > EVENT_BOUND;
      HOLD_ACCESS:       violation = hold_access_bad;
      HOLD_CONFIG:       violation = hold_config_bad;
      HOLD_READ:         violation = hold_read_bad;
      CONFIG_STALE:      violation = config_bad;
      NO_SPURIOUS:       violation = spurious_bad;
      ANSWER_OWN:        violation = answer_bad;
      REACH_PERFORMED:   violation = tag_okay_now & core_answered_okay & tag_held & acc_hold_write;
      REACH_RESET_ERROR: violation = tag_error_now & doomed_a & reset_after_begin;
      REACH_EVENT:       violation = event_seen_ever & core_take;
      REACH_BEGUN_RESET: violation = reset_after_begin & in_flight;
      REACH_BEGUN:       violation = begun & ~core_rst_n;
      REACH_FABRIC_RESET: violation = raised & ~hresetn & core_rst_n;
      default:           violation = 1'b1;
    endcase
  end

  assign bad = ~broken & legal & violation;

  // TRACE
  // Read only when a counterexample is replayed, and zeroed before the proof.
  assign trace = {clk, hclk, rst_n, core_rst_n, hresetn, core_ready, hsel, htrans[1], haddr[2], hwrite,
                  hready, hreadyout, hresp, core_take, acc_req, tag_held, acc_request, acc_addr[0],
                  acc_done, acc_error, inner, in_flight, raised, doomed_a, doomed_b, tag_error, performed,
                  events[0], status_events[0], event_arm[3], event_pending, cfg_load, cfg_request, cfg_req, hresp_past, excepted_now};

endmodule
