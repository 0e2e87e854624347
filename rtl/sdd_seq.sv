// Sequencer: orders the sets into lane passes, tracks symbols and configuration, and keeps the core registers.
module sdd_seq #(
  parameter int LANES = 8,
  parameter int EPL = (96 + LANES - 1) / LANES
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // INGRESS
  output logic        accept,
  output logic [1:0]  half_release,
  output logic        read_valid,
  output logic        read_half,
  output logic [3:0]  read_electrode,
  input  logic        set_start,
  input  logic        set_start_half,
  input  logic        set_commit,
  input  logic        set_commit_half,
  input  logic [6:0]  set_commit_index,
  input  logic        symbol_start,
  input  logic [1:0]  drop_count,
  input  logic        drop_last,

  // CODE GENERATORS
  output logic [6:0]  code_index,
  output logic        code_load,
  input  logic [31:0] chips,             // pen a at [8a +: 8]

  // LANES
  output logic        lane_read,
  output logic [7:0]  lane_read_slot,
  output logic        lane_clock,
  output logic [1:0]  lane_chips,
  output logic        lane_overwrite,
  output logic        lane_write,
  output logic [7:0]  lane_write_slot,
  output logic        lane_output,
  output logic        lane_output_old,

  // PASS
  output logic        pass_start,
  output logic        pass_overwrite,
  output logic        pass_last,
  output logic        wpos_run,
  output logic        readout_valid,
  output logic [7:0]  readout_slot,
  output logic        readout_overwrite,

  // DECISION, WEIGHT RUN AND REPORTS
  input  logic        decide_done,
  input  logic        run_active,
  output logic        reports_discard,

  // CONFIGURATION
  input  logic        cfg_request,
  input  logic        cfg_hold_enable,
  input  logic [31:0] cfg_hold_threshold,
  input  logic [15:0] cfg_hold_wshift,
  input  logic        cfg_disable_waiting,
  output logic        cfg_taken,
  output logic        cfg_enable,
  output logic [31:0] cfg_threshold,
  output logic [15:0] cfg_wshift,
  output logic        enable_load,
  input  logic        load_done,

  // EVENTS
  input  logic        ev_report_dropped,
  output logic        ev_set_dropped,
  output logic        ev_symbol_lost,
  output logic        ev_symbol_done,

  // HOST ACCESS
  input  logic        acc_request,
  input  logic        acc_write,
  input  logic [9:0]  acc_addr,
  input  logic [3:0]  acc_mask,
  output logic        acc_done,
  output logic [31:0] acc_rdata
);

  localparam int PASS_SLOTS = 16 * EPL;
  localparam logic [7:0] LAST_SLOT = 8'(PASS_SLOTS - 1);
  localparam logic [6:0] LAST_INDEX = 7'd125;

  localparam logic [9:0] ADDR_PERF_SET = 10'h008;
  localparam logic [9:0] ADDR_PERF_DECISION = 10'h009;
  localparam logic [9:0] ADDR_SYMBOLS = 10'h00A;
  localparam logic [9:0] ADDR_DROPS = 10'h00B;

  // STATE
  logic        loading;
  logic        request_seen;
  logic        take_window;       // a configuration may be taken before the next pass
  logic        symbol_open;       // set 125 of the current symbol not yet kept or dropped
  logic        kept_any;
  logic        next_armed;        // the symbol after this one carries a weight run
  logic        symbol_armed;      // this symbol's first kept set carries a weight run
  logic        decision_owed;     // set 125 kept, its decision not yet done
  logic        discard_pending;
  logic        decision_busy;
  logic [1:0]  queued;
  logic        head;
  logic [1:0][6:0] half_index;
  logic [1:0]  half_overwrite;
  logic [1:0]  half_last;
  logic [1:0]  half_run;
  logic        pass_active;
  logic [7:0]  slot;
  logic        pass_half;

  // CONFIGURATION TAKE
  // An update is taken only between a symbol end and the next pass. A disable waits only for work
  // already under way (a pass, a decision or a weight run), so it also ends a symbol that stopped
  // midway. An update with a disable written behind it is taken like a disable, to let that through.
  logic core_idle;
  logic update_only;
  logic take;
  logic take_enable;
  logic take_disable;

  assign accept = cfg_enable & ~loading;
  assign core_idle = ~loading & ~pass_active & ~decision_busy;
  assign update_only = cfg_hold_enable & ~cfg_disable_waiting;
  assign take = cfg_request & ~request_seen
              & (~cfg_enable | (core_idle & (update_only ? take_window : ~run_active)));
  assign take_enable = take & cfg_hold_enable & ~cfg_enable;
  assign take_disable = take & ~cfg_hold_enable;

  logic config_clk;

  sdd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_threshold <= '0;
      cfg_wshift <= '0;
    end else begin
      cfg_threshold <= cfg_hold_threshold;
      cfg_wshift <= cfg_hold_wshift;
    end
  end

  // FRAMING EVENTS
  logic       commit_now;
  logic       symbol_now;
  logic       drop_last_now;
  logic [1:0] drops_now;
  logic       closing;
  logic       closing_last;
  logic       lost;
  logic       lost_unkept;

  assign commit_now = set_commit & accept;
  assign symbol_now = symbol_start & accept;
  assign drop_last_now = drop_last & accept;
  assign drops_now = accept ? drop_count : 2'd0;
  assign closing = commit_now & (set_commit_index == LAST_INDEX);
  assign closing_last = closing & kept_any;

  // A symbol is lost when a new one starts before set 125, set 125 is dropped, or set 125 is its first kept set.
  assign lost = (symbol_now & symbol_open & ~closing) | drop_last_now | (closing & ~kept_any);
  assign lost_unkept = lost & ~kept_any & ~commit_now;

  // PASS START
  logic lanes_free;
  logic start;

  assign lanes_free = ~pass_active | (slot == LAST_SLOT);
  assign start = accept & queued[head] & ~decision_busy & lanes_free & ~take;

  assign code_index = half_index[head];
  assign code_load = ~pass_active | pass_start;

  // CONTROL
  logic [1:0] queued_after_start;

  always_comb begin
    queued_after_start = queued;
    if (start) begin
      queued_after_start[head] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_taken <= 1'b0;
      enable_load <= 1'b0;
      loading <= 1'b0;
      request_seen <= 1'b0;
      take_window <= 1'b0;
      symbol_open <= 1'b0;
      kept_any <= 1'b0;
      next_armed <= 1'b0;
      symbol_armed <= 1'b0;
      decision_owed <= 1'b0;
      discard_pending <= 1'b0;
      decision_busy <= 1'b0;
      reports_discard <= 1'b0;
      queued <= '0;
      head <= 1'b0;
      half_index <= '0;
      half_overwrite <= '0;
      half_last <= '0;
      half_run <= '0;
      pass_active <= 1'b0;
      slot <= '0;
      pass_half <= 1'b0;
      pass_start <= 1'b0;
      pass_overwrite <= 1'b0;
      pass_last <= 1'b0;
      wpos_run <= 1'b0;
    end else begin
      cfg_taken <= take;
      enable_load <= take_enable;
      pass_start <= start;

      if (take) begin
        cfg_enable <= cfg_hold_enable;
      end

      if (take) begin
        request_seen <= 1'b1;
      end else if (!cfg_request) begin
        request_seen <= 1'b0;
      end

      if (take_enable) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end

      // Enable and disable both start from an empty symbol.
      if (take_enable || take_disable) begin
        take_window <= 1'b0;
        symbol_open <= 1'b0;
        kept_any <= 1'b0;
        next_armed <= 1'b0;
        symbol_armed <= 1'b0;
        decision_owed <= 1'b0;
        discard_pending <= 1'b0;
        reports_discard <= 1'b0;
        queued <= '0;
      end else begin
        if (start) begin
          take_window <= 1'b0;
        end else if ((loading && load_done) || decide_done || lost) begin
          take_window <= 1'b1;
        end

        if (symbol_now) begin
          symbol_open <= 1'b1;
        end else if (closing || drop_last_now) begin
          symbol_open <= 1'b0;
        end

        if (symbol_now) begin
          kept_any <= 1'b0;
        end else if (commit_now) begin
          kept_any <= 1'b1;
        end

        // The weight run follows a decided symbol in the first kept set of the next one.
        if (symbol_now) begin
          next_armed <= 1'b0;
        end else if (closing_last) begin
          next_armed <= 1'b1;
        end

        if (symbol_now) begin
          symbol_armed <= next_armed | closing_last;
        end else if (commit_now || lost) begin
          symbol_armed <= 1'b0;
        end

        if (closing_last) begin
          decision_owed <= 1'b1;
        end else if (decide_done) begin
          decision_owed <= 1'b0;
        end

        // Reports wait for a weight run, so they go when the armed symbol is lost before it keeps a set.
        // The discard must follow the decision, whose record the report unit takes at its end.
        if (lost_unkept && symbol_armed && decision_owed && !decide_done) begin
          discard_pending <= 1'b1;
        end else if (decide_done) begin
          discard_pending <= 1'b0;
        end

        reports_discard <= (lost_unkept & symbol_armed & ~(decision_owed & ~decide_done))
                         | (decide_done & discard_pending);

        queued <= queued_after_start;
        if (commit_now) begin
          queued[set_commit_half] <= 1'b1;
          half_index[set_commit_half] <= set_commit_index;
          half_overwrite[set_commit_half] <= ~kept_any;
          half_last[set_commit_half] <= closing_last;
          half_run[set_commit_half] <= ~kept_any & symbol_armed;
        end

        if (commit_now && queued_after_start == 2'b00) begin
          head <= set_commit_half;
        end else if (start) begin
          head <= ~head;
        end
      end

      if (start && half_last[head]) begin
        decision_busy <= 1'b1;
      end else if (decide_done) begin
        decision_busy <= 1'b0;
      end

      if (start) begin
        pass_active <= 1'b1;
        slot <= '0;
        pass_half <= head;
        pass_overwrite <= half_overwrite[head];
        pass_last <= half_last[head];
        wpos_run <= half_run[head];
      end else if (pass_active) begin
        pass_active <= slot != LAST_SLOT;
        slot <= slot + 8'd1;
      end
    end
  end

  // LANE PIPELINE
  // Stage n carries slot s in cycle c0 + s + n.
  logic       valid_1;
  logic [7:0] slot_1;
  logic       half_1;
  logic       overwrite_1;
  logic       last_1;
  logic       valid_2;
  logic [7:0] slot_2;
  logic       last_2;
  logic       valid_3;
  logic [7:0] slot_3;
  logic       overwrite_3;
  logic       last_3;
  logic       output_4;
  logic [7:0] slot_4;
  logic       overwrite_4;

  assign lane_read = pass_active;
  assign lane_read_slot = slot;
  assign read_valid = valid_1;
  assign read_half = half_1;
  assign read_electrode = slot_1[7:4];
  assign lane_write = valid_3;
  assign lane_write_slot = slot_3;
  assign lane_output = valid_3 & (overwrite_3 | last_3);
  assign lane_output_old = overwrite_3;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      slot_1 <= '0;
      half_1 <= 1'b0;
      overwrite_1 <= 1'b0;
      last_1 <= 1'b0;
      half_release <= '0;
      valid_2 <= 1'b0;
      slot_2 <= '0;
      lane_chips <= '0;
      lane_overwrite <= 1'b0;
      last_2 <= 1'b0;
      lane_clock <= 1'b0;
      valid_3 <= 1'b0;
      slot_3 <= '0;
      overwrite_3 <= 1'b0;
      last_3 <= 1'b0;
      output_4 <= 1'b0;
      slot_4 <= '0;
      overwrite_4 <= 1'b0;
      readout_valid <= 1'b0;
      readout_slot <= '0;
      readout_overwrite <= 1'b0;
    end else begin
      valid_1 <= pass_active;
      slot_1 <= slot;
      half_1 <= pass_half;
      overwrite_1 <= pass_overwrite;
      last_1 <= pass_last;
      for (int h = 0; h < 2; h++) begin
        half_release[h] <= pass_active & (slot == LAST_SLOT) & (pass_half == 1'(h));
      end

      valid_2 <= valid_1;
      slot_2 <= slot_1;
      lane_chips <= chips[2*slot_1[3:0] +: 2];
      lane_overwrite <= overwrite_1;
      last_2 <= last_1;
      lane_clock <= pass_active | valid_1;

      valid_3 <= valid_2;
      slot_3 <= slot_2;
      overwrite_3 <= lane_overwrite;
      last_3 <= last_2;

      output_4 <= lane_output;
      slot_4 <= slot_3;
      overwrite_4 <= overwrite_3;

      readout_valid <= output_4;
      readout_slot <= slot_4;
      readout_overwrite <= overwrite_4;
    end
  end

  // EVENTS AND COUNTS
  logic [15:0] symbols_decided;
  logic [15:0] symbols_lost;
  logic [15:0] sets_dropped;
  logic [15:0] reports_dropped;
  logic        clear_perf_set;
  (* keep *) logic clear_perf_decision;    // kept for the respin, which taps it
  logic        clear_sets_dropped;
  logic        clear_reports_dropped;
  logic [16:0] sets_dropped_sum;

  assign clear_perf_set = acc_request & acc_write & (acc_addr == ADDR_PERF_SET) & (|acc_mask);
  assign clear_perf_decision = acc_request & acc_write & (acc_addr == ADDR_PERF_DECISION) & (|acc_mask);
  assign clear_sets_dropped = acc_request & acc_write & (acc_addr == ADDR_DROPS) & (|acc_mask[1:0]);
  assign clear_reports_dropped = acc_request & acc_write & (acc_addr == ADDR_DROPS) & (|acc_mask[3:2]);
  assign sets_dropped_sum = {1'b0, sets_dropped} + 17'(drops_now);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_set_dropped <= 1'b0;
      ev_symbol_lost <= 1'b0;
      ev_symbol_done <= 1'b0;
      symbols_decided <= '0;
      symbols_lost <= '0;
      sets_dropped <= '0;
      reports_dropped <= '0;
    end else begin
      ev_set_dropped <= drops_now != 2'd0;
      ev_symbol_lost <= lost;
      ev_symbol_done <= decide_done;

      if (decide_done) begin
        symbols_decided <= symbols_decided + 16'd1;
      end

      if (lost) begin
        symbols_lost <= symbols_lost + 16'd1;
      end

      if (clear_sets_dropped) begin
        sets_dropped <= '0;
      end else begin
        sets_dropped <= sets_dropped_sum[15:0] | {16{sets_dropped_sum[16]}};
      end

      if (clear_reports_dropped) begin
        reports_dropped <= '0;
      end else if (ev_report_dropped && reports_dropped != '1) begin
        reports_dropped <= reports_dropped + 16'd1;
      end
    end
  end

  // PERFORMANCE FIGURES
  // A set is timed from its first beat at the pins, two cycles before its stamp, to the last write
  // of its pass, four cycles after the last read is issued, or to the last timing write of a last pass.
  logic [15:0]      clock_count;
  logic [1:0][15:0] start_stamp;
  logic [15:0]      pass_stamp;
  logic             elapsed_valid;
  logic             elapsed_last;
  logic [15:0]      elapsed;
  logic             set_figure_valid;
  logic [15:0]      set_figure;
  logic             last_read;
  logic [15:0]      decision_count;
  logic [15:0]      perf_set;
  logic [15:0]      perf_decision;
  logic             pass_end;

  assign pass_end = pass_active & (slot == LAST_SLOT) & ~pass_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_count <= '0;
      start_stamp <= '0;
      pass_stamp <= '0;
      elapsed_valid <= 1'b0;
      elapsed_last <= 1'b0;
      elapsed <= '0;
      set_figure_valid <= 1'b0;
      set_figure <= '0;
      last_read <= 1'b0;
      decision_count <= '0;
      perf_set <= '0;
      perf_decision <= '0;
    end else begin
      clock_count <= clock_count + 16'd1;

      if (set_start && accept) begin
        start_stamp[set_start_half] <= clock_count;
      end

      if (start) begin
        pass_stamp <= start_stamp[head];
      end

      elapsed_valid <= pass_end | decide_done;
      elapsed_last <= decide_done;
      elapsed <= clock_count - pass_stamp;
      set_figure_valid <= elapsed_valid;
      set_figure <= elapsed + (elapsed_last ? 16'd2 : 16'd6);

      last_read <= pass_active & (slot == LAST_SLOT) & pass_last;

      if (last_read) begin
        decision_count <= 16'd1;
      end else if (decision_busy && decision_count != '1) begin
        decision_count <= decision_count + 16'd1;
      end

      if (clear_perf_set) begin
        perf_set <= '0;
      end else if (set_figure_valid && set_figure > perf_set) begin
        perf_set <= set_figure;
      end

      if (clear_perf_decision) begin
        perf_decision <= '0;
      end else if (decide_done && decision_count > perf_decision) begin
        perf_decision <= decision_count;
      end
    end
  end

  // HOST ACCESS
  // One read select a register, shared by all its bits. The kept nets are where a metal change
  // adds a bit to PERF_DECISION: its select, its clear and the read data.
  logic            read_request;
  logic            read_perf_set;
  (* keep *) logic read_perf_decision;
  logic            read_symbols;
  logic            read_drops;
  (* keep *) logic [31:0] register_value;

  assign read_request = acc_request & ~acc_write;
  assign read_perf_set = read_request & (acc_addr == ADDR_PERF_SET);
  assign read_perf_decision = read_request & (acc_addr == ADDR_PERF_DECISION);
  assign read_symbols = read_request & (acc_addr == ADDR_SYMBOLS);
  assign read_drops = read_request & (acc_addr == ADDR_DROPS);

  assign register_value = ({32{read_perf_set}} & {16'd0, perf_set})
                        | ({32{read_perf_decision}} & {16'd0, perf_decision})
                        | ({32{read_symbols}} & {symbols_lost, symbols_decided})
                        | ({32{read_drops}} & {reports_dropped, sets_dropped});

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= acc_request;
      acc_rdata <= register_value;
    end
  end

endmodule
