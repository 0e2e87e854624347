// Decision unit: decides the pens strongest first, cancels each from the weaker pens and writes their code timings.
module sdd_decide (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // SYMBOL END
  input  logic         start,
  input  logic [895:0] metrics,
  input  logic [27:0]  timings,
  input  logic [15:0]  ws,
  input  logic [31:0]  threshold,

  // FACTORS
  input  logic         factor_load,
  input  logic [143:0] factors,
  input  logic         factors_ready,

  // TIMING WRITES
  output logic         timing_write,
  output logic [1:0]   timing_pen,
  output logic [6:0]   timing_value,
  output logic         done,

  // DECISION RECORD
  output logic [7:0]   dec_shift,
  output logic [3:0]   dec_late,
  output logic [3:0]   dec_present,
  output logic [7:0]   dec_slip,
  output logic [111:0] dec_metric
);

  // Position offset (l + 94 k) mod 126 of hypothesis h = 2k + l.
  localparam logic [6:0] HYPOTHESIS_OFFSET [8] = '{7'd0, 7'd1, 7'd94, 7'd95, 7'd62, 7'd63, 7'd30, 7'd31};

  localparam logic signed [27:0] METRIC_MAX = 28'sh7FFFFFF;
  localparam logic signed [27:0] METRIC_MIN = -28'sh8000000;

  function automatic logic [6:0] wrap126(input logic [7:0] value);
    return (value >= 8'd126) ? 7'(value - 8'd126) : value[6:0];
  endfunction

  // Factor K_ab sits at index 3a + b, less one when b > a.
  function automatic int factor_index(input int source, input int target);
    return 3 * source + ((target > source) ? target - 1 : target);
  endfunction

  // SEQUENCER
  logic       waiting;
  logic [4:0] stage;        // one-hot: best, decide, multiply, product, cancel
  logic [1:0] step;
  logic [3:0] decided;
  logic       running;
  (* keep *) logic begin_decision;    // kept for the respin, which taps it
  logic       best_stage;
  logic       decide_stage;
  logic       multiply_stage;
  logic       product_stage;
  logic       cancel_stage;
  logic       last_step;
  logic       decision_end;
  logic [3:0] winner;

  assign running = |stage;
  assign begin_decision = factors_ready && (waiting || (start && !running));
  assign best_stage = begin_decision || stage[0];
  assign decide_stage = stage[1];
  assign multiply_stage = stage[2];
  assign product_stage = stage[3];
  assign cancel_stage = stage[4];
  assign last_step = step == 2'd3;
  assign decision_end = decide_stage && last_step;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      stage <= '0;
      step <= '0;
    end else if (begin_decision) begin
      waiting <= 1'b0;
      stage <= 5'b00010;
      step <= '0;
    end else if (start && !running) begin
      waiting <= 1'b1;
    end else if (decision_end) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], stage[4]};
      step <= step + {1'b0, cancel_stage};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decided <= '0;
    end else if (begin_decision) begin
      decided <= '0;
    end else if (decide_stage) begin
      decided <= decided | winner;
    end
  end

  // CLOCK GATES
  logic factor_clk;
  logic timing_clk;
  logic best_clk;
  logic decide_clk;
  logic multiply_clk;
  logic product_clk;
  logic multiply_enable;
  logic product_enable;

  // The amounts are cleared when a decision ends (see CANCELLATION).
  assign multiply_enable = multiply_stage || decision_end;
  assign product_enable = product_stage || decision_end;

  sdd_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_load),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  sdd_clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (begin_decision),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  sdd_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_stage),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  sdd_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_stage),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  sdd_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  sdd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // FACTORS AND TIMINGS
  logic [143:0] factor_reg;
  logic [6:0]   pen_timing [4];

  always_ff @(posedge factor_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      factor_reg <= '0;
    end else begin
      factor_reg <= factors;
    end
  end

  // The timings are held from the start, so that every step sees them from before this symbol's slips.
  always_ff @(posedge timing_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        pen_timing[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        pen_timing[b] <= timings[7*b +: 7];
      end
    end
  end

  // BEST HYPOTHESIS
  logic signed [27:0] work [32];
  logic signed [27:0] candidate [32];
  logic signed [27:0] best_metric [4];
  logic signed [27:0] best_partner [4];   // late metric of the best shift
  logic [1:0]         best_shift [4];
  logic               best_late [4];

  // The first step reads the metrics as they arrive and the later steps the cancelled copies.
  for (genvar i = 0; i < 32; i++) begin : g_candidate
    assign candidate[i] = running ? work[i] : $signed(metrics[28*i +: 28]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_best
    logic [3:0]         late_wins;
    logic signed [27:0] shift_metric [4];
    logic [5:0]         ahead;          // shift j at or above shift k, pairs in order 01 02 03 12 13 23
    logic [3:0]         shift_wins;
    logic signed [27:0] metric_next;
    logic signed [27:0] partner_next;
    logic [1:0]         shift_next;

    // Ties go to the on-time half.
    for (genvar k = 0; k < 4; k++) begin : g_shift
      assign late_wins[k] = candidate[8*b + 2*k + 1] > candidate[8*b + 2*k];
      assign shift_metric[k] = late_wins[k] ? candidate[8*b + 2*k + 1] : candidate[8*b + 2*k];
    end

    assign ahead[0] = shift_metric[0] >= shift_metric[1];
    assign ahead[1] = shift_metric[0] >= shift_metric[2];
    assign ahead[2] = shift_metric[0] >= shift_metric[3];
    assign ahead[3] = shift_metric[1] >= shift_metric[2];
    assign ahead[4] = shift_metric[1] >= shift_metric[3];
    assign ahead[5] = shift_metric[2] >= shift_metric[3];

    // Ties go to the lowest shift.
    assign shift_wins[0] = ahead[0] && ahead[1] && ahead[2];
    assign shift_wins[1] = !ahead[0] && ahead[3] && ahead[4];
    assign shift_wins[2] = !ahead[1] && !ahead[3] && ahead[5];
    assign shift_wins[3] = !ahead[2] && !ahead[4] && !ahead[5];

    always_comb begin
      metric_next = '0;
      partner_next = '0;
      for (int k = 0; k < 4; k++) begin
        metric_next = metric_next | (shift_metric[k] & {28{shift_wins[k]}});
        partner_next = partner_next | (candidate[8*b + 2*k + 1] & {28{shift_wins[k]}});
      end
    end

    assign shift_next = {shift_wins[2] || shift_wins[3], shift_wins[1] || shift_wins[3]};

    always_ff @(posedge best_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        best_metric[b] <= '0;
        best_partner[b] <= '0;
        best_shift[b] <= '0;
        best_late[b] <= 1'b0;
      end else begin
        best_metric[b] <= metric_next;
        best_partner[b] <= partner_next;
        best_shift[b] <= shift_next;
        best_late[b] <= |(late_wins & shift_wins);
      end
    end
  end

  // STRONGEST PEN
  logic signed [42:0] scaled [4];
  logic [5:0]         stronger;         // pen i at or above pen j, pairs in order 01 02 03 12 13 23
  logic [3:0]         present_if_won;
  logic [1:0]         slip_if_won [4];
  logic [6:0]         timing_if_won [4];

  for (genvar b = 0; b < 4; b++) begin : g_outcome
    logic signed [42:0] extended;
    logic               earlier;

    assign extended = 43'(best_metric[b]);
    assign scaled[b] = extended <<< ws[4*b +: 4];

    assign present_if_won[b] = best_metric[b] > 28'sd0 && scaled[b] >= $signed({11'd0, threshold});

    // An on-time pen with a weak late half is one sample early.
    assign earlier = !best_late[b] && $signed({best_partner[b], 2'b00}) < 30'(best_metric[b]);

    always_comb begin
      if (!present_if_won[b]) begin
        slip_if_won[b] = 2'd0;
      end else if (best_late[b]) begin
        slip_if_won[b] = 2'd1;
      end else if (earlier) begin
        slip_if_won[b] = 2'd2;
      end else begin
        slip_if_won[b] = 2'd0;
      end
    end

    always_comb begin
      case (slip_if_won[b])
        2'd1:    timing_if_won[b] = wrap126({1'b0, pen_timing[b]} + 8'd1);
        2'd2:    timing_if_won[b] = wrap126({1'b0, pen_timing[b]} + 8'd125);
        default: timing_if_won[b] = pen_timing[b];
      endcase
    end
  end

  assign stronger[0] = scaled[0] >= scaled[1];
  assign stronger[1] = scaled[0] >= scaled[2];
  assign stronger[2] = scaled[0] >= scaled[3];
  assign stronger[3] = scaled[1] >= scaled[2];
  assign stronger[4] = scaled[1] >= scaled[3];
  assign stronger[5] = scaled[2] >= scaled[3];

  // Ties go to the lowest pen. Decided pens drop out.
  assign winner[0] = !decided[0] && (decided[1] || stronger[0]) && (decided[2] || stronger[1]) && (decided[3] || stronger[2]);
  assign winner[1] = !decided[1] && (decided[0] || !stronger[0]) && (decided[2] || stronger[3]) && (decided[3] || stronger[4]);
  assign winner[2] = !decided[2] && (decided[0] || !stronger[1]) && (decided[1] || !stronger[3]) && (decided[3] || stronger[5]);
  assign winner[3] = !decided[3] && (decided[0] || !stronger[2]) && (decided[1] || !stronger[4]) && (decided[2] || !stronger[5]);

  // DECISION
  logic [3:0]         current_pen;
  logic signed [27:0] current_metric;
  logic [2:0]         current_hypothesis;
  logic [11:0]        factor [4];       // K from the decided pen to each pen
  logic signed [27:0] metric_select;
  logic [2:0]         hypothesis_select;
  logic [6:0]         timing_select;
  logic [11:0]        factor_select [4];

  always_comb begin
    metric_select = '0;
    hypothesis_select = '0;
    timing_select = '0;
    for (int a = 0; a < 4; a++) begin
      metric_select = metric_select | (best_metric[a] & {28{winner[a]}});
      hypothesis_select = hypothesis_select | ({best_shift[a], best_late[a]} & {3{winner[a]}});
      timing_select = timing_select | (timing_if_won[a] & {7{winner[a]}});
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      factor_select[b] = '0;
      for (int a = 0; a < 4; a++) begin
        if (a != b) begin
          factor_select[b] = factor_select[b] | (factor_reg[12*factor_index(a, b) +: 12] & {12{winner[a]}});
        end
      end
    end
  end

  always_ff @(posedge decide_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_pen <= '0;
      current_metric <= '0;
      current_hypothesis <= '0;
      for (int b = 0; b < 4; b++) begin
        factor[b] <= '0;
      end
      timing_pen <= '0;
      timing_value <= '0;
    end else begin
      current_pen <= winner;
      current_metric <= metric_select;
      current_hypothesis <= hypothesis_select;
      for (int b = 0; b < 4; b++) begin
        factor[b] <= factor_select[b];
      end
      timing_pen <= {winner[2] || winner[3], winner[1] || winner[3]};
      timing_value <= timing_select;
    end
  end

  // Each pen's record is taken at its own decision and held until the next start.
  always_ff @(posedge decide_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_shift <= '0;
      dec_late <= '0;
      dec_present <= '0;
      dec_slip <= '0;
      dec_metric <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (winner[b]) begin
          dec_shift[2*b +: 2] <= best_shift[b];
          dec_late[b] <= best_late[b];
          dec_present[b] <= present_if_won[b];
          dec_slip[2*b +: 2] <= slip_if_won[b];
          dec_metric[28*b +: 28] <= best_metric[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing_write <= 1'b0;
      done <= 1'b0;
    end else begin
      timing_write <= decide_stage;
      done <= decision_end;
    end
  end

  // PRODUCT, FIRST STAGE
  // M_a x K is split at bit 6 of K, and each half is summed to a word here.
  logic signed [34:0] product_low [4];
  logic signed [34:0] product_high [4];
  logic [31:0]        full_match;       // d = 0
  logic [31:0]        near_match;       // d = 1 or d = 125
  logic [6:0]         decided_timing;
  logic [6:0]         decided_position;
  logic [6:0]         separation [4];   // t_b - pos(a, k_a, l_a), mod 126

  always_comb begin
    decided_timing = '0;
    for (int a = 0; a < 4; a++) begin
      decided_timing = decided_timing | (pen_timing[a] & {7{current_pen[a]}});
    end
  end

  assign decided_position = wrap126({1'b0, decided_timing} + {1'b0, HYPOTHESIS_OFFSET[current_hypothesis]});

  for (genvar b = 0; b < 4; b++) begin : g_separation
    assign separation[b] = (pen_timing[b] >= decided_position) ? pen_timing[b] - decided_position : pen_timing[b] + 7'd126 - decided_position;
  end

  always_ff @(posedge multiply_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        product_low[b] <= '0;
        product_high[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        product_low[b] <= current_metric * $signed({1'b0, factor[b][5:0]});
        product_high[b] <= current_metric * $signed({1'b0, factor[b][11:6]});
      end
    end
  end

  // Hypothesis h of pen b lies at d = (separation + offset(h)) mod 126 from the decided one.
  for (genvar i = 0; i < 32; i++) begin : g_distance
    localparam int OFFSET = int'(HYPOTHESIS_OFFSET[i % 8]);
    localparam logic [6:0] FULL_AT = 7'((126 - OFFSET) % 126);
    localparam logic [6:0] AFTER_AT = 7'((127 - OFFSET) % 126);
    localparam logic [6:0] BEFORE_AT = 7'((125 - OFFSET) % 126);

    always_ff @(posedge multiply_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        full_match[i] <= 1'b0;
        near_match[i] <= 1'b0;
      end else begin
        full_match[i] <= multiply_stage && separation[i / 8] == FULL_AT;
        near_match[i] <= multiply_stage && (separation[i / 8] == AFTER_AT || separation[i / 8] == BEFORE_AT);
      end
    end
  end

  // PRODUCT, SECOND STAGE
  // Each pen gets P and the two amounts that cancel it at r = 126 and r = -4.
  logic signed [29:0] product [4];      // P = floor(M_a x K / 1024)
  logic signed [28:0] near_amount [4];  // -floor(126 P / 256)
  logic signed [23:0] far_amount [4];   // -floor(-4 P / 256)

  for (genvar b = 0; b < 4; b++) begin : g_product
    logic signed [39:0] whole;
    logic signed [29:0] product_next;
    logic signed [37:0] near_scaled;
    logic signed [30:0] far_scaled;

    assign whole = 40'(product_low[b]) + (40'(product_high[b]) <<< 6);
    assign product_next = 30'(whole >>> 10);
    assign near_scaled = 38'(product_next) - (38'(product_next) <<< 6) + 38'sd127;
    assign far_scaled = 31'(product_next) + 31'sd63;

    always_ff @(posedge product_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        product[b] <= '0;
        near_amount[b] <= '0;
        far_amount[b] <= '0;
      end else begin
        product[b] <= product_next;
        near_amount[b] <= 29'(near_scaled >>> 7);
        far_amount[b] <= product_stage ? 24'(far_scaled >>> 6) : '0;
      end
    end
  end

  // CANCELLATION
  // With the distance flags and the far amount cleared, the first cycle of a decision copies the
  // metrics through the adders into the working registers, so that these need no load path.
  for (genvar b = 0; b < 4; b++) begin : g_pen
    (* keep *) logic work_enable;       // kept for the respin, which gates it
    logic work_clk;

    assign work_enable = begin_decision || (cancel_stage && !decided[b]);

    sdd_clock_gate u_work_gate (
      .clk         (clk),
      .enable      (work_enable),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    for (genvar h = 0; h < 8; h++) begin : g_hypothesis
      localparam int I = 8*b + h;

      logic signed [30:0] amount;
      logic signed [30:0] difference;
      logic signed [27:0] cancelled;
      logic signed [27:0] stored;

      // M - P is taken as M + ~P + 1.
      always_comb begin
        if (full_match[I]) begin
          amount = ~31'(product[b]);
        end else if (near_match[I]) begin
          amount = 31'(near_amount[b]);
        end else begin
          amount = 31'(far_amount[b]);
        end
      end

      assign difference = 31'(candidate[I]) + amount + 31'(full_match[I]);

      // sat28
      always_comb begin
        if (difference[30:27] == 4'b0000 || difference[30:27] == 4'b1111) begin
          cancelled = difference[27:0];
        end else if (difference[30]) begin
          cancelled = METRIC_MIN;
        end else begin
          cancelled = METRIC_MAX;
        end
      end

      always_ff @(posedge work_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stored <= '0;
        end else begin
          stored <= cancelled;
        end
      end

      assign work[I] = stored;
    end
  end

  // ASSERTIONS
  a_start_when_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
    start |-> !running && !waiting);

  a_factors_steady: assert property (@(posedge clk) disable iff (!core_rst_n)
    factor_load |-> !running);

  // done 17 cycles after a start that finds the factors ready
  a_done_in_budget: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past($past(start && factors_ready && !running && !waiting, 10), 7) |-> done);

  a_write_after_decision: assert property (@(posedge clk) disable iff (!core_rst_n)
    timing_write |-> $past(decide_stage));

  // writes of one decision at least five cycles apart
  a_write_spacing: assert property (@(posedge clk) disable iff (!core_rst_n)
    timing_write && !$past(begin_decision, 2) |-> !$past(timing_write, 1) && !$past(timing_write, 2) && !$past(timing_write, 3) && !$past(timing_write, 4));

  // done with the fourth write, one for each pen
  a_four_writes: assert property (@(posedge clk) disable iff (!core_rst_n)
    done |-> timing_write && $past(timing_write, 5) && $past(timing_write, 10) && $past($past(timing_write, 10), 5)
      && ((4'b0001 << timing_pen) | (4'b0001 << $past(timing_pen, 5)) | (4'b0001 << $past(timing_pen, 10))
          | (4'b0001 << $past($past(timing_pen, 10), 5))) == 4'b1111);

endmodule
