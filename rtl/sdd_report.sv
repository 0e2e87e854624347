// Report unit: one 64-bit report a pen for each decided symbol, through a 16-entry FIFO.
module sdd_report (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // SEQUENCER
  input  logic          cfg_enable,
  input  logic          reports_discard,
  output logic          ev_report_dropped,

  // DECISION UNIT
  input  logic          decide_done,
  input  logic          ev_symbol_lost,
  input  logic [7:0]    dec_shift,
  input  logic [3:0]    dec_late,
  input  logic [3:0]    dec_present,
  input  logic [7:0]    dec_slip,
  input  logic [111:0]  dec_metric,

  // WEIGHT AND POSITION UNIT
  input  logic [15:0]   ws,
  input  logic          centroids_valid,
  input  logic [39:0]   centroid_row,
  input  logic [39:0]   centroid_col,

  // REPORT PORT
  output logic          rpt_valid,
  input  logic          rpt_ready,
  output logic [63:0]   rpt_data
);

  // DECISION RECORD
  logic          record_clk;
  logic [7:0]    record_shift;
  logic [3:0]    record_late;
  logic [3:0]    record_present;
  logic [7:0]    record_slip;
  logic [111:0]  record_metric;
  logic [15:0]   record_ws;
  logic [3:0]    record_sequence;
  logic [3:0]    sequence_count;

  // REPORT WRITES
  logic          pending;
  logic          writing;
  logic [1:0]    write_pen;
  logic [63:0]   report;

  // FIFO
  logic          push;
  logic          pop;
  logic          accept;
  logic          drop;
  logic [3:0]    write_pointer;
  logic [3:0]    read_pointer;
  logic [3:0]    next_read_pointer;
  logic [4:0]    count;
  logic [4:0]    count_next;
  logic [63:0]   entry [16];
  logic          head_from_report;
  logic          head_from_entry;
  logic          head_clk;

  // DECISION RECORD
  // The record is held from the decision to the centroids of the next symbol's weight run.
  sdd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (decide_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_shift <= dec_shift;
    record_late <= dec_late;
    record_present <= dec_present;
    record_slip <= dec_slip;
    record_metric <= dec_metric;
    record_ws <= ws;
    record_sequence <= sequence_count;
  end

  // SEQUENCE AND WRITE CONTROL
  // Reports wait for the centroids; a disable, or a run that will not come, discards them.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_count <= 4'd0;
      pending <= 1'b0;
      writing <= 1'b0;
      write_pen <= 2'd0;
    end else if (!cfg_enable) begin
      sequence_count <= 4'd0;
      pending <= 1'b0;
      writing <= 1'b0;
      write_pen <= 2'd0;
    end else begin
      sequence_count <= sequence_count + 4'(decide_done) + 4'(ev_symbol_lost);
      if (decide_done) begin
        pending <= 1'b1;
      end else if (reports_discard | (writing & (write_pen == 2'd3))) begin
        pending <= 1'b0;
      end
      if (centroids_valid & pending & ~reports_discard) begin
        writing <= 1'b1;
      end else if (write_pen == 2'd3) begin
        writing <= 1'b0;
      end
      if (writing) begin
        write_pen <= write_pen + 2'd1;
      end
    end
  end

  // REPORT FORMAT
  always_comb begin
    report[63:62] = write_pen;
    report[61] = record_present[write_pen];
    report[60:59] = record_shift[2*write_pen +: 2];
    report[58] = record_late[write_pen];
    report[57:56] = record_slip[2*write_pen +: 2];
    report[55:52] = record_sequence;
    report[51:48] = record_ws[4*write_pen +: 4];
    report[47:38] = centroid_row[10*write_pen +: 10];
    report[37:28] = centroid_col[10*write_pen +: 10];
    report[27:0] = record_metric[28*write_pen +: 28];
  end

  // FIFO CONTROL
  // A report is taken when a place is free or the head leaves in the same cycle.
  assign push = writing;
  assign pop = rpt_valid & rpt_ready;
  assign accept = push & ((count != 5'd16) | pop);
  assign drop = push & ~accept;
  assign count_next = count + 5'(accept) - 5'(pop);
  assign next_read_pointer = read_pointer + 4'd1;
  assign head_from_report = accept & ((count == 5'd0) | (pop & (count == 5'd1)));
  assign head_from_entry = pop & (count > 5'd1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      rpt_valid <= 1'b0;
      ev_report_dropped <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      count <= count_next;
      rpt_valid <= count_next != 5'd0;
      ev_report_dropped <= drop;
    end
  end

  // FIFO ENTRIES
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;

    sdd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= report;
    end

    assign entry[index] = stored;
  end

  // HEAD REGISTER
  // The head of the FIFO drives the port from its own register.
  sdd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_report | head_from_entry),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rpt_data <= 64'd0;
    end else if (head_from_entry) begin
      rpt_data <= entry[next_read_pointer];
    end else begin
      rpt_data <= report;
    end
  end

  // CHECKS
  rpt_data_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data));

  // Every decided symbol's reports are written or discarded before the next decision.
  record_not_overwritten: assert property (@(posedge clk) disable iff (!core_rst_n)
    decide_done |-> !pending);

endmodule
