// Weight and position unit: SRAM 9, new weights, cross sums, factors and centroids.
module sdd_wpos #(
  parameter int LANES = 8,
  parameter int EPL = (96 + LANES - 1) / LANES
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // SEQUENCER
  input  logic                  pass_start,
  input  logic                  pass_overwrite,
  input  logic                  pass_last,
  input  logic                  wpos_run,
  input  logic                  cfg_enable,
  input  logic [15:0]           cfg_wshift,
  input  logic                  enable_load,
  output logic                  load_done,
  output logic                  run_active,
  output logic                  timing_load,
  output logic [27:0]           timing_load_value,

  // READOUT
  input  logic                  readout_valid,
  input  logic [7:0]            readout_slot,
  input  logic                  readout_overwrite,
  input  logic [LANES*32-1:0]   readout_data,

  // COMBINING ARRAY
  output logic [LANES*6-1:0]    combine_weights,

  // DECISION UNIT
  input  logic [7:0]            dec_shift,
  input  logic [3:0]            dec_late,
  input  logic                  timing_write,
  input  logic [1:0]            timing_pen,
  input  logic [6:0]            timing_value,
  input  logic                  decide_done,
  output logic [15:0]           ws,
  output logic                  factor_load,
  output logic [143:0]          factors,
  output logic                  factors_ready,

  // REPORT UNIT
  output logic                  centroids_valid,
  output logic [39:0]           centroid_row,
  output logic [39:0]           centroid_col,

  // HOST ACCESS
  input  logic                  acc_request,
  input  logic                  acc_write,
  input  logic [9:0]            acc_addr,
  input  logic [31:0]           acc_wdata,
  input  logic [3:0]            acc_mask,
  output logic                  acc_done,
  output logic [31:0]           acc_rdata,
  output logic                  acc_error
);

  localparam int WEIGHT_WORDS = 8 * EPL;
  localparam logic [7:0] TIMING_WORD = 8'(WEIGHT_WORDS);
  localparam logic [7:0] SUM_WORD = 8'(WEIGHT_WORDS + 4);
  localparam logic [7:0] FACTOR_WORD = 8'(WEIGHT_WORDS + 14);
  localparam logic [7:0] PROTECTED_WORDS = 8'(WEIGHT_WORDS + 20);
  localparam logic [7:0] LAST_SLOT = 8'(16 * EPL - 1);
  localparam logic [8:0] SCHEDULE_END = 9'(16 * EPL + 9);

  // Operations of the sum schedule by slot phase. Phases 0 to 7 work on the previous electrode,
  // 8 to 15 on the current one, and each reads a pen's weights only while they are certain to be
  // those of that electrode.
  localparam logic [15:0] CENTROID_PHASES = 16'b0000_0011_1100_0000;
  localparam logic [1:0] PEN_A [16] = '{2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd2, 2'd3,
                                        2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1};
  localparam logic [1:0] PEN_B [16] = '{2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3, 2'd0, 2'd0,
                                        2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd1};
  localparam logic [9:0] SUM_TARGET [16] = '{10'h040, 10'h080, 10'h100, 10'h004, 10'h200, 10'h008,
                                             10'h000, 10'h000, 10'h000, 10'h000, 10'h000, 10'h000,
                                             10'h001, 10'h010, 10'h020, 10'h002};

  // DIVIDER STEPS
  localparam logic [3:0] DIVIDE_LOAD = 4'd0;
  localparam logic [3:0] DIVIDE_CHECK = 4'd1;
  localparam logic [3:0] DIVIDE_FIRST = 4'd2;
  localparam logic [3:0] DIVIDE_STORE = 4'd14;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_PASS,
    RUN_DIVIDE,
    RUN_WRITE
  } run_state_t;

  // SRAM PORTS
  logic        port0_en;
  logic [3:0]  port0_mask;
  logic [7:0]  port0_addr;
  logic [31:0] port0_data;
  logic        port1_en;
  logic [7:0]  port1_addr;
  logic [31:0] sram_rd_data;

  // WINDOWS
  logic last_pass_start;
  logic symbol_end;

  // HOST ACCESS
  logic [7:0] host_word;
  logic       host_pending;
  logic       host_protected;
  logic       host_error;
  logic       host_write_grant;
  logic       host_read_conflict;
  logic       host_read_grant;

  // ENABLE LOAD
  logic       load_active;
  logic [2:0] load_index;
  logic       load_issue;
  logic [7:0] load_addr;
  logic       load_conflict;
  logic       load_read;
  logic       load_finish;

  // COMBINE WEIGHT READS
  logic       weight_reading;
  logic [7:0] weight_count;
  logic       weight_rd_en;
  logic [7:0] weight_rd_addr;
  logic       weight_rd_high;

  // READ RETURN
  logic        read_any_q1;
  logic        read_weight_low_q1;
  logic        read_weight_high_q1;
  logic        read_load_q1;
  logic [2:0]  read_load_index_q1;
  logic        read_host_q1;
  logic        weight_low_q2;
  logic        weight_high_q2;
  logic        load_factor_q2;
  logic        load_last_q2;
  logic [2:0]  load_index_q2;
  logic        host_read_q2;
  logic        capture_clk;
  logic        weight_low_clk;
  logic        combine_weight_clk;
  logic [31:0] read_capture;
  logic [5:0]  weight_low [4];

  // RUN CONTROL
  run_state_t  run_state;
  logic        run_start;
  logic        run_finish;
  logic        run_clk;
  logic [15:0] shift;           // weight shift of the next run, four pens

  // COLLECT STAGE
  logic        collect;
  logic [1:0]  readout_pen;
  logic        readout_match;
  logic [15:0] selected_next [LANES];
  logic        collect_clk;
  logic        collect_take;
  logic [1:0]  collect_pen;
  logic [3:0]  collect_electrode;
  logic [15:0] selected [LANES];
  logic [15:0] magnitude [LANES];
  logic [15:0] magnitude_any;
  logic [3:0]  pen_shift;
  logic [15:0] scaled [LANES];
  logic [5:0]  new_weight [LANES];
  logic [5:0]  pen_weight [4][LANES];
  logic [15:0] peak [4];
  logic [3:0]  next_shift [4];

  // SUM SCHEDULE
  logic        schedule_on;
  logic [8:0]  schedule;
  logic [3:0]  phase;
  logic [4:0]  electrode_here;
  logic        phase_previous;
  logic        op_in_range;
  logic [4:0]  op_electrode;
  logic        op_sum;
  logic        op_centroid;
  logic [1:0]  op_pen_a;
  logic [1:0]  op_pen_b;
  logic        op_write;
  logic [1:0]  write_pen;
  logic        write_previous;
  logic [4:0]  write_electrode;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [5:0]  operand_a [LANES];
  logic [5:0]  operand_b [LANES];
  logic [LANES-1:0] row_lane;
  logic [LANES-1:0] col_lane;
  logic [11:0] product_next [LANES];
  logic [8:0]  mass_row_next;
  logic [8:0]  mass_col_next;

  logic        product_valid;
  logic        product_first;
  logic [1:0]  product_pen;
  logic [9:0]  product_target;
  logic [LANES-1:0] product_row_lane;
  logic [LANES-1:0] product_col_lane;
  logic [11:0] product [LANES];
  logic [8:0]  product_mass_row;
  logic [8:0]  product_mass_col;
  logic [14:0] tree_row_next;
  logic [14:0] tree_col_next;

  logic        tree_valid;
  logic        tree_centroid;
  logic        tree_first;
  logic [1:0]  tree_pen;
  logic [9:0]  tree_target;
  logic [14:0] tree_row;
  logic [14:0] tree_col;
  logic [8:0]  tree_mass_row;
  logic [8:0]  tree_mass_col;

  logic [18:0] cross_sum [10];
  logic [18:0] cross_sum_selected;
  logic [18:0] cross_sum_next;
  logic [16:0] row_moment [4];
  logic [16:0] col_moment [4];
  logic [11:0] row_mass [4];
  logic [11:0] col_mass [4];

  // DIVIDER
  logic [4:0]  divide_index;
  logic [3:0]  divide_step;
  logic        divide_centroid;
  logic [3:0]  factor_index;
  logic [1:0]  centroid_pen;
  logic [16:0] centroid_moment;
  logic [11:0] centroid_mass;
  logic [18:0] factor_numerator;
  logic [18:0] factor_denominator;
  logic [18:0] remainder;
  logic [11:0] quotient;
  logic [18:0] divisor;
  logic [20:0] trial;
  logic        trial_borrow;
  logic        divide_store;
  logic        factor_clk;
  logic        centroid_clk;

  // OWN WRITES
  logic [3:0]  burst_index;
  logic [31:0] burst_word [16];
  logic        own_wr_en;
  logic [7:0]  own_wr_addr;
  logic [31:0] own_wr_data;

  // PORT 0
  // The decision unit's timing write goes first, then the unit's own writes, then the host.
  assign last_pass_start = pass_start & pass_last & ~pass_overwrite;

  assign host_word = acc_addr[7:0];
  assign host_protected = cfg_enable & (host_word < PROTECTED_WORDS);
  assign host_error = host_pending & acc_write & host_protected;
  assign host_write_grant = host_pending & acc_write & ~host_protected & ~timing_write & ~own_wr_en
                            & ~symbol_end & ~last_pass_start;

  always_comb begin
    port0_en = timing_write | own_wr_en | host_write_grant;
    if (timing_write) begin
      port0_mask = 4'b0001 << timing_pen;
      port0_addr = TIMING_WORD;
      port0_data = {4{1'b0, timing_value}};
    end else if (own_wr_en) begin
      port0_mask = 4'b1111;
      port0_addr = own_wr_addr;
      port0_data = own_wr_data;
    end else begin
      port0_mask = acc_mask;
      port0_addr = host_word;
      port0_data = acc_wdata;
    end
  end

  // PORT 1
  // Combine weights are read at fixed slots; a read of the word that port 0 writes in the same
  // cycle returns undefined data, so the enable load and the host wait a cycle for it.
  assign load_issue = load_active & (load_index != 3'd7);
  assign load_addr = (load_index == 3'd0) ? TIMING_WORD : FACTOR_WORD + 8'(load_index) - 8'd1;
  assign load_conflict = (timing_write & (load_addr == TIMING_WORD)) | (own_wr_en & (load_addr == own_wr_addr));
  assign load_read = load_issue & ~weight_rd_en & ~load_conflict;

  assign host_read_conflict = (timing_write & (host_word == TIMING_WORD)) | (own_wr_en & (host_word == own_wr_addr));
  assign host_read_grant = host_pending & ~acc_write & ~weight_rd_en & ~load_issue & ~host_read_conflict;

  always_comb begin
    port1_en = weight_rd_en | load_read | host_read_grant;
    if (weight_rd_en) begin
      port1_addr = weight_rd_addr;
    end else if (load_issue) begin
      port1_addr = load_addr;
    end else begin
      port1_addr = host_word;
    end
  end

  sdd_sram_256x32 u_sram (
    .clk     (clk),
    .wr_en   (port0_en),
    .wr_mask (port0_mask),
    .wr_addr (port0_addr),
    .wr_data (port0_data),
    .rd_en   (port1_en),
    .rd_addr (port1_addr),
    .rd_data (sram_rd_data)
  );

  // SYMBOL END WINDOW
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_end <= 1'b0;
    end else if (last_pass_start) begin
      symbol_end <= 1'b1;
    end else if (decide_done) begin
      symbol_end <= 1'b0;
    end
  end

  // HOST ACCESS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      host_read_q2 <= 1'b0;
    end else begin
      host_pending <= acc_request | (host_pending & ~host_error & ~host_write_grant & ~host_read_grant);
      acc_done <= read_host_q1 | host_write_grant | host_error;
      acc_error <= host_error;
      host_read_q2 <= read_host_q1;
    end
  end

  assign acc_rdata = {32{host_read_q2}} & read_capture;

  // ENABLE LOAD
  assign load_finish = load_last_q2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_active <= 1'b0;
      load_index <= 3'd0;
      load_done <= 1'b0;
    end else begin
      if (enable_load) begin
        load_active <= 1'b1;
        load_index <= 3'd0;
      end else if (load_finish) begin
        load_active <= 1'b0;
      end else if (load_read) begin
        load_index <= load_index + 3'd1;
      end
      load_done <= load_finish;
    end
  end

  // COMBINE WEIGHT READS
  // The two words of a pen's electrode are read in the first two slots of its group, four
  // cycles ahead of the readout register, so the weights land with the correlations.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      weight_reading <= 1'b0;
      weight_count <= 8'd0;
      weight_rd_en <= 1'b0;
      weight_rd_addr <= 8'd0;
      weight_rd_high <= 1'b0;
    end else begin
      if (last_pass_start) begin
        weight_reading <= 1'b1;
        weight_count <= 8'd0;
      end else if (weight_reading) begin
        weight_reading <= weight_count != LAST_SLOT;
        weight_count <= weight_count + 8'd1;
      end
      weight_rd_en <= weight_reading & ~weight_count[1];
      weight_rd_addr <= 8'(2 * (EPL * int'(weight_count[3:2]) + int'(weight_count[7:4])) + int'(weight_count[0]));
      weight_rd_high <= weight_count[0];
    end
  end

  // READ RETURN
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_any_q1 <= 1'b0;
      read_weight_low_q1 <= 1'b0;
      read_weight_high_q1 <= 1'b0;
      read_load_q1 <= 1'b0;
      read_load_index_q1 <= 3'd0;
      read_host_q1 <= 1'b0;
      weight_low_q2 <= 1'b0;
      weight_high_q2 <= 1'b0;
      timing_load <= 1'b0;
      load_factor_q2 <= 1'b0;
      load_last_q2 <= 1'b0;
      load_index_q2 <= 3'd0;
    end else begin
      read_any_q1 <= port1_en;
      read_weight_low_q1 <= weight_rd_en & ~weight_rd_high;
      read_weight_high_q1 <= weight_rd_en & weight_rd_high;
      read_load_q1 <= load_read;
      read_load_index_q1 <= load_index;
      read_host_q1 <= host_read_grant;
      weight_low_q2 <= read_weight_low_q1;
      weight_high_q2 <= read_weight_high_q1;
      timing_load <= read_load_q1 & (read_load_index_q1 == 3'd0);
      load_factor_q2 <= read_load_q1 & (read_load_index_q1 != 3'd0);
      load_last_q2 <= read_load_q1 & (read_load_index_q1 == 3'd6);
      load_index_q2 <= read_load_index_q1;
    end
  end

  // Read data leaves the macro after the falling edge: captured with no logic in front.
  sdd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_any_q1),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture <= sram_rd_data;
  end

  assign timing_load_value = {read_capture[30:24], read_capture[22:16], read_capture[14:8], read_capture[6:0]};

  // COMBINE WEIGHTS
  sdd_clock_gate u_weight_low_gate (
    .clk         (clk),
    .enable      (weight_low_q2),
    .test_enable (scan_en),
    .gated_clk   (weight_low_clk)
  );

  always_ff @(posedge weight_low_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      weight_low[lane] <= read_capture[8*lane +: 6];
    end
  end

  sdd_clock_gate u_combine_weight_gate (
    .clk         (clk),
    .enable      (weight_high_q2),
    .test_enable (scan_en),
    .gated_clk   (combine_weight_clk)
  );

  always_ff @(posedge combine_weight_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 4) begin
        combine_weights[6*lane +: 6] <= weight_low[lane];
      end else begin
        combine_weights[6*lane +: 6] <= read_capture[8*(lane-4) +: 6];
      end
    end
  end

  // RUN CONTROL
  assign run_start = pass_start & pass_overwrite & wpos_run & cfg_enable & (run_state == RUN_IDLE);
  assign run_active = run_state != RUN_IDLE;
  assign run_finish = (run_state == RUN_WRITE) & (burst_index == 4'd15) & cfg_enable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_state <= RUN_IDLE;
      schedule_on <= 1'b0;
      schedule <= 9'd0;
      divide_index <= 5'd0;
      divide_step <= DIVIDE_LOAD;
      burst_index <= 4'd0;
    end else if (!cfg_enable) begin
      run_state <= RUN_IDLE;
      schedule_on <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (run_start) begin
            run_state <= RUN_PASS;
          end
        end
        RUN_PASS: begin
          if (collect & (readout_slot == 8'd0)) begin
            schedule_on <= 1'b1;
            schedule <= 9'd0;
          end else if (schedule_on) begin
            schedule <= schedule + 9'd1;
          end
          if (schedule_on & (schedule == SCHEDULE_END)) begin
            run_state <= RUN_DIVIDE;
            schedule_on <= 1'b0;
            divide_index <= 5'd0;
            divide_step <= DIVIDE_LOAD;
          end
        end
        RUN_DIVIDE: begin
          if (divide_step == DIVIDE_CHECK) begin
            if ((divisor == 19'd0) || (remainder >= divisor)) begin
              divide_step <= DIVIDE_STORE;
            end else begin
              divide_step <= DIVIDE_FIRST;
            end
          end else if (divide_step == DIVIDE_STORE) begin
            divide_step <= DIVIDE_LOAD;
            divide_index <= divide_index + 5'd1;
            if (divide_index == 5'd19) begin
              run_state <= RUN_WRITE;
              burst_index <= 4'd0;
            end
          end else begin
            divide_step <= divide_step + 4'd1;
          end
        end
        RUN_WRITE: begin
          burst_index <= burst_index + 4'd1;
          if (burst_index == 4'd15) begin
            run_state <= RUN_IDLE;
          end
        end
        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // WEIGHT SHIFTS AND FACTOR HAND-OVER
  always_comb begin
    for (int pen = 0; pen < 4; pen++) begin
      next_shift[pen] = 4'd0;
      for (int bit_index = 6; bit_index < 16; bit_index++) begin
        if (peak[pen][bit_index]) begin
          next_shift[pen] = 4'(bit_index - 5);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ws <= 16'd0;
      shift <= 16'd0;
      factors_ready <= 1'b0;
      factor_load <= 1'b0;
      centroids_valid <= 1'b0;
    end else begin
      if (load_finish) begin
        ws <= cfg_wshift;
        shift <= cfg_wshift;
      end else if (run_finish) begin
        ws <= shift;
        shift <= {next_shift[3], next_shift[2], next_shift[1], next_shift[0]};
      end
      if (run_start | enable_load) begin
        factors_ready <= 1'b0;
      end else if (run_finish | load_finish) begin
        factors_ready <= 1'b1;
      end
      factor_load <= run_finish | load_finish;
      centroids_valid <= divide_store & divide_centroid & (divide_index == 5'd7);
    end
  end

  sdd_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_start | (run_state != RUN_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // COLLECT STAGE
  // The decided pair's word of each pen gives the winning half, C. The readout comes from the
  // lanes across the die, so this stage only selects.
  assign collect = readout_valid & readout_overwrite & (run_state == RUN_PASS);
  assign readout_pen = readout_slot[3:2];
  assign readout_match = readout_slot[1:0] == dec_shift[2*readout_pen +: 2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected_next[lane] = dec_late[readout_pen] ? readout_data[32*lane+16 +: 16] : readout_data[32*lane +: 16];
    end
  end

  sdd_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    selected <= selected_next;
    collect_pen <= readout_pen;
    collect_electrode <= readout_slot[7:4];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      collect_take <= 1'b0;
    end else begin
      collect_take <= collect & readout_match;
    end
  end

  // NEW WEIGHTS
  assign pen_shift = shift[4*collect_pen +: 4];

  always_comb begin
    magnitude_any = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = selected[lane][15] ? 16'(-selected[lane]) : selected[lane];
      magnitude_any = magnitude_any | magnitude[lane];
      scaled[lane] = magnitude[lane] >> pen_shift;
      if (lane * EPL + int'(collect_electrode) >= 96) begin
        new_weight[lane] = 6'd0;
      end else if (|scaled[lane][15:6]) begin
        new_weight[lane] = 6'd63;
      end else begin
        new_weight[lane] = scaled[lane][5:0];
      end
    end
  end

  for (genvar pen = 0; pen < 4; pen++) begin : g_pen_weight
    logic pen_weight_clk;

    sdd_clock_gate u_pen_weight_gate (
      .clk         (clk),
      .enable      (collect_take & (collect_pen == 2'(pen))),
      .test_enable (scan_en),
      .gated_clk   (pen_weight_clk)
    );

    logic [5:0] weight_of_pen [LANES];

    always_ff @(posedge pen_weight_clk) begin
      weight_of_pen <= new_weight;
    end

    assign pen_weight[pen] = weight_of_pen;
  end

  // PEAK
  // Only the length of the largest magnitude sets the shift, so an OR serves as the peak.
  always_ff @(posedge run_clk) begin
    if (run_start) begin
      for (int pen = 0; pen < 4; pen++) begin
        peak[pen] <= 16'd0;
      end
    end else if (collect_take) begin
      peak[collect_pen] <= peak[collect_pen] | magnitude_any;
    end
  end

  // SUM SCHEDULE
  assign phase = schedule[3:0];
  assign electrode_here = schedule[8:4];
  assign phase_previous = ~phase[3];
  assign op_in_range = schedule_on & (phase_previous ? (electrode_here != 5'd0) : (electrode_here < 5'(EPL)));
  assign op_electrode = phase_previous ? electrode_here - 5'd1 : electrode_here;
  assign op_sum = op_in_range & (|SUM_TARGET[phase]);
  assign op_centroid = op_in_range & CENTROID_PHASES[phase];
  assign op_pen_a = PEN_A[phase];
  assign op_pen_b = PEN_B[phase];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_lane[lane] = lane * EPL + int'(op_electrode) < 48;
      col_lane[lane] = ~row_lane[lane];
      operand_a[lane] = pen_weight[op_pen_a][lane];
      if (op_centroid) begin
        operand_b[lane] = 6'(lane * EPL + int'(op_electrode) - (row_lane[lane] ? 0 : 48));
      end else begin
        operand_b[lane] = pen_weight[op_pen_b][lane];
      end
      product_next[lane] = 12'(operand_a[lane]) * 12'(operand_b[lane]);
    end
  end

  always_comb begin
    mass_row_next = 9'd0;
    mass_col_next = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      mass_row_next = mass_row_next + (row_lane[lane] ? 9'(operand_a[lane]) : 9'd0);
      mass_col_next = mass_col_next + (col_lane[lane] ? 9'(operand_a[lane]) : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      product_valid <= op_sum | op_centroid;
      tree_valid <= product_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    product_first <= op_electrode == 5'd0;
    product_pen <= op_pen_a;
    product_target <= op_sum ? SUM_TARGET[phase] : 10'd0;
    product_row_lane <= op_centroid ? row_lane : {LANES{1'b1}};
    product_col_lane <= op_centroid ? col_lane : {LANES{1'b0}};
    product <= product_next;
    product_mass_row <= mass_row_next;
    product_mass_col <= mass_col_next;
  end

  always_comb begin
    tree_row_next = 15'd0;
    tree_col_next = 15'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_row_next = tree_row_next + (product_row_lane[lane] ? 15'(product[lane]) : 15'd0);
      tree_col_next = tree_col_next + (product_col_lane[lane] ? 15'(product[lane]) : 15'd0);
    end
  end

  always_ff @(posedge run_clk) begin
    tree_centroid <= ~|product_target;
    tree_first <= product_first;
    tree_pen <= product_pen;
    tree_target <= product_target;
    tree_row <= tree_row_next;
    tree_col <= tree_col_next;
    tree_mass_row <= product_mass_row;
    tree_mass_col <= product_mass_col;
  end

  // ACCUMULATORS
  // Electrode 0 starts every sum afresh, so no clear is needed between runs. Cross sums are kept
  // in SRAM order: X00, X11, X22, X33, X01, X02, X03, X12, X13, X23.
  always_comb begin
    cross_sum_selected = 19'd0;
    for (int index = 0; index < 10; index++) begin
      cross_sum_selected = cross_sum_selected | (tree_target[index] ? cross_sum[index] : 19'd0);
    end
    cross_sum_next = (tree_first ? 19'd0 : cross_sum_selected) + 19'(tree_row);
  end

  always_ff @(posedge run_clk) begin
    for (int index = 0; index < 10; index++) begin
      if (tree_valid & tree_target[index]) begin
        cross_sum[index] <= cross_sum_next;
      end
    end
    if (tree_valid & tree_centroid) begin
      row_moment[tree_pen] <= (tree_first ? 17'd0 : row_moment[tree_pen]) + 17'(tree_row);
      col_moment[tree_pen] <= (tree_first ? 17'd0 : col_moment[tree_pen]) + 17'(tree_col);
      row_mass[tree_pen] <= (tree_first ? 12'd0 : row_mass[tree_pen]) + 12'(tree_mass_row);
      col_mass[tree_pen] <= (tree_first ? 12'd0 : col_mass[tree_pen]) + 12'(tree_mass_col);
    end
  end

  // DIVIDER
  // Restoring division, one quotient bit a cycle. The quotient is at most 4095, so the check
  // step clamps when the numerator's upper part already reaches the divisor.
  assign divide_centroid = ~divide_index[4] & ~divide_index[3];
  assign factor_index = 4'(divide_index - 5'd8);
  assign centroid_pen = divide_index[2:1];
  assign centroid_moment = divide_index[0] ? col_moment[centroid_pen] : row_moment[centroid_pen];
  assign centroid_mass = divide_index[0] ? col_mass[centroid_pen] : row_mass[centroid_pen];

  // Division indexes 8 to 19 give K01, K02, K03, K10, K12, K13, K20, K21, K23, K30, K31, K32.
  always_comb begin
    case (divide_index[3:0])
      4'd8, 4'd11: factor_numerator = cross_sum[4];
      4'd9, 4'd14: factor_numerator = cross_sum[5];
      4'd10, 4'd1: factor_numerator = cross_sum[6];
      4'd12, 4'd15: factor_numerator = cross_sum[7];
      4'd13, 4'd2: factor_numerator = cross_sum[8];
      default: factor_numerator = cross_sum[9];
    endcase
  end

  always_comb begin
    case (divide_index[3:0])
      4'd8, 4'd9, 4'd10: factor_denominator = cross_sum[0];
      4'd11, 4'd12, 4'd13: factor_denominator = cross_sum[1];
      4'd14, 4'd15, 4'd0: factor_denominator = cross_sum[2];
      default: factor_denominator = cross_sum[3];
    endcase
  end

  assign trial = {1'b0, remainder, quotient[11]} - {2'b00, divisor};
  assign trial_borrow = trial[20];
  assign divide_store = (run_state == RUN_DIVIDE) & (divide_step == DIVIDE_STORE);

  always_ff @(posedge run_clk) begin
    if (run_state == RUN_DIVIDE) begin
      if (divide_step == DIVIDE_LOAD) begin
        if (divide_centroid) begin
          remainder <= 19'(centroid_moment[16:8]);
          quotient <= {centroid_moment[7:0], 4'd0};
          divisor <= 19'(centroid_mass);
        end else begin
          remainder <= 19'(factor_numerator[18:2]);
          quotient <= {factor_numerator[1:0], 10'd0};
          divisor <= factor_denominator;
        end
      end else if (divide_step == DIVIDE_CHECK) begin
        if (divisor == 19'd0) begin
          quotient <= 12'd0;
        end else if (remainder >= divisor) begin
          quotient <= 12'd4095;
        end
      end else if (divide_step != DIVIDE_STORE) begin
        if (trial_borrow) begin
          remainder <= {remainder[17:0], quotient[11]};
          quotient <= {quotient[10:0], 1'b0};
        end else begin
          remainder <= trial[18:0];
          quotient <= {quotient[10:0], 1'b1};
        end
      end
    end
  end

  // FACTORS
  sdd_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      ((divide_store & ~divide_centroid) | load_factor_q2),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // Each factor is written under its own decode: a part-select on the left whose offset is
  // computed at run time was read wrongly by the Yosys front end that mutation testing uses.
  always_ff @(posedge factor_clk) begin
    for (int index = 0; index < 12; index++) begin
      if (load_factor_q2) begin
        if (int'(load_index_q2) - 1 == index / 2) begin
          factors[12*index +: 12] <= (index % 2 == 0) ? read_capture[11:0] : read_capture[27:16];
        end
      end else if (factor_index == 4'(index)) begin
        factors[12*index +: 12] <= quotient;
      end
    end
  end

  // CENTROIDS
  sdd_clock_gate u_centroid_gate (
    .clk         (clk),
    .enable      (divide_store & divide_centroid),
    .test_enable (scan_en),
    .gated_clk   (centroid_clk)
  );

  always_ff @(posedge centroid_clk) begin
    for (int pen = 0; pen < 4; pen++) begin
      if (centroid_pen == 2'(pen)) begin
        if (divide_index[0]) begin
          centroid_col[10*pen +: 10] <= quotient[9:0];
        end else begin
          centroid_row[10*pen +: 10] <= quotient[9:0];
        end
      end
    end
  end

  // OWN WRITES
  // Each pen's weights go out at fixed phases while they are certain to be its own electrode's:
  // pen 0 at phases 4 and 5, pen 1 at 8 and 9, pen 2 at 12 and 13, pen 3 at 0 and 1 of the
  // next electrode. The sums and factors follow the divisions in one burst.
  assign write_pen = phase[3:2] - 2'd1;
  assign write_previous = phase[3:2] == 2'd0;
  assign write_electrode = write_previous ? electrode_here - 5'd1 : electrode_here;
  assign op_write = schedule_on & ~phase[1] & (write_previous ? (electrode_here != 5'd0) : (electrode_here < 5'(EPL)));
  assign write_addr = 8'(2 * (EPL * int'(write_pen) + int'(write_electrode)) + int'(phase[0]));

  always_comb begin
    write_data = 32'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (4 * int'(phase[0]) + slot < LANES) begin
        write_data[8*slot +: 6] = pen_weight[write_pen][4*int'(phase[0]) + slot];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      burst_word[index] = 32'(cross_sum[index]);
    end
    for (int index = 0; index < 6; index++) begin
      burst_word[10+index] = {4'd0, factors[24*index+12 +: 12], 4'd0, factors[24*index +: 12]};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_wr_en <= 1'b0;
    end else begin
      own_wr_en <= cfg_enable & ((run_state == RUN_PASS & op_write) | (run_state == RUN_WRITE));
    end
  end

  always_ff @(posedge run_clk) begin
    if (run_state == RUN_WRITE) begin
      own_wr_addr <= SUM_WORD + 8'(burst_index);
      own_wr_data <= burst_word[burst_index];
    end else begin
      own_wr_addr <= write_addr;
      own_wr_data <= write_data;
    end
  end

  // CHECKS
  // No host write may reach port 0 from the start of a last pass to the end of the decision.
  host_write_outside_symbol_end: assert property (@(posedge clk) disable iff (!core_rst_n)
    (symbol_end || last_pass_start) |-> !(port0_en && !timing_write && !own_wr_en));

  // Port 1 never reads the word that port 0 writes in the same cycle.
  no_read_of_written_word: assert property (@(posedge clk) disable iff (!core_rst_n)
    port1_en && port0_en |-> port1_addr != port0_addr);

  // The decision unit never writes while the run does, because it waits for the factors.
  timing_write_alone: assert property (@(posedge clk) disable iff (!core_rst_n)
    timing_write |-> !own_wr_en);

  run_not_overlapping: assert property (@(posedge clk) disable iff (!core_rst_n)
    pass_start && pass_overwrite && wpos_run && cfg_enable |-> run_state == RUN_IDLE);

  // Combine weights reach the readout register four slots after their reads started.
  weights_aligned: assert property (@(posedge clk) disable iff (!core_rst_n)
    readout_valid && !readout_overwrite && readout_slot < LAST_SLOT - 8'd3
    |-> weight_reading && weight_count == readout_slot + 8'd4);

endmodule
